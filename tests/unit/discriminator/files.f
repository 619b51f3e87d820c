+incdir+rtl
rtl/engine_discriminator.v
rtl/engine_cordic.v
rtl/engine_code_discriminator.v
tests/unit/discriminator/discriminator_tb.sv
