// Discriminators of the final revision: code, carrier phase, frequency and prompt power of a run.
module engine_discriminator (
    input  wire        clk,
    input  wire        rst_n,

    // RUN
    input  wire        prompt_stored,        // the run's channel has a previous prompt
    input  wire        fresh_covariance,     // the run starts from the reset covariance

    // PREVIOUS PROMPT
    input  wire        prompt_read,          // the word is read in the next cycle when prompt_stored
    input  wire [31:0] covariance_read_data,
    output wire [31:0] prompt_word,          // {real, imaginary} for the covariance write

    // DATAPATH OUTPUT STAGE
    input  wire        out_valid,
    input  wire [3:0]  out_dest,
    input  wire [1:0]  out_index,
    input  wire [15:0] out_re,           // saturated combined value
    input  wire [15:0] out_im,
    input  wire [31:0] out_acc_re,       // exact power

    // POWER PRODUCT
    output reg         power_issue,
    output reg  [17:0] power_conjugate,      // -Pi, the imaginary part of P*

    // RESULT
    input  wire        deliver,              // header pushed in this cycle
    input  wire        start_delivered,      // the channel's last result is of this epoch's start
    input  wire        overrun_flag,
    output wire        frequency_valid,
    output wire [63:0] beat
);

    `include "engine_codes.vh"

    // OUTPUT STAGE COPY
    // The output stage carries the engine's longest path, so its values load
    // one plain register each, every cycle, and are decoded a cycle later.
    reg        copy_valid;
    reg [3:0]  copy_dest;
    reg [1:0]  copy_index;
    reg [31:0] copy_value;
    reg [31:0] copy_power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            copy_valid <= 1'b0;
        else
            copy_valid <= out_valid;
    end

    always @(posedge clk) begin
        copy_dest  <= out_dest;
        copy_index <= out_index;
        copy_value <= {out_re, out_im};
        copy_power <= out_acc_re;
    end

    wire copy_combined  = copy_valid & (copy_dest == DEST_COMBINE);
    wire prompt_taken   = copy_combined & (copy_index == 2'd1);
    wire envelope_taken = copy_combined & (copy_index != 2'd1);
    wire envelope_late  = copy_index[1];
    wire power_taken    = copy_valid & (copy_dest == DEST_POWER);

    // PROMPT AND ITS POWER PRODUCT
    reg [31:0] prompt_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            power_issue <= 1'b0;
        else
            power_issue <= prompt_taken;
    end

    always @(posedge clk) begin
        if (prompt_taken) begin
            prompt_value    <= copy_value;
            power_conjugate <= 18'd0 - {{2{copy_value[15]}}, copy_value[15:0]};
        end
    end

    assign prompt_word = prompt_value;

    // PREVIOUS PROMPT READ
    // The word arrives three cycles after the read is decided. Without a
    // stored word the previous prompt is taken as 0.
    reg [2:0]  read_pipe;
    reg [2:0]  stored_pipe;
    reg [31:0] previous_prompt;
    reg        previous_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe      <= 3'b000;
            previous_taken <= 1'b0;
        end else begin
            read_pipe      <= {read_pipe[1:0], prompt_read};
            previous_taken <= read_pipe[2];
        end
    end

    always @(posedge clk) begin
        stored_pipe <= {stored_pipe[1:0], prompt_stored};
        if (read_pipe[2])
            previous_prompt <= stored_pipe[2] ? covariance_read_data : 32'd0;
    end

    // PHASES
    // One CORDIC serves the previous prompt early in the run and the prompt
    // after the combine.
    wire        cordic_start = previous_taken | prompt_taken;
    wire [31:0] cordic_value = prompt_taken ? copy_value : previous_prompt;
    wire        cordic_finish;
    wire [15:0] cordic_angle;
    reg         phase_of_prompt;

    engine_cordic u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (cordic_start),
        .value_re (cordic_value[31:16]),
        .value_im (cordic_value[15:0]),
        .finish   (cordic_finish),
        .angle    (cordic_angle)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase_of_prompt <= 1'b0;
        else if (cordic_start)
            phase_of_prompt <= prompt_taken;
    end

    reg [15:0] previous_phase;
    reg [15:0] prompt_phase;
    reg [15:0] phase_step;

    always @(posedge clk) begin
        if (cordic_finish && !phase_of_prompt)
            previous_phase <= cordic_angle;
        if (cordic_finish && phase_of_prompt) begin
            prompt_phase <= cordic_angle;
            phase_step   <= cordic_angle - previous_phase;
        end
    end

    // CODE DISCRIMINATOR
    wire [15:0] code;

    engine_code_discriminator u_code (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (envelope_taken),
        .late     (envelope_late),
        .value_re (copy_value[31:16]),
        .value_im (copy_value[15:0]),
        .code     (code)
    );

    // POWER
    // The exact power Pr^2 + Pi^2 leaves the accumulator, and its bfloat16
    // field keeps the seven bits below the leading one.
    wire [31:0] power = copy_power;

    reg [4:0] power_top;
    integer   bit_index;

    always @(*) begin
        power_top = 5'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            if (power[bit_index])
                power_top = bit_index[4:0];
    end

    // Bit top of the power is bit top + 7 here, so the seven bits below it
    // start at bit top.
    wire [38:0] power_padded   = {power, 7'd0};
    wire [6:0]  power_fraction = power_padded[{1'b0, power_top} +: 7];
    wire [7:0]  power_exponent = 8'd127 + {3'd0, power_top};

    reg [15:0] power_field;

    always @(posedge clk) begin
        if (power_taken)
            power_field <= (power == 32'd0) ? 16'd0 : {1'b0, power_exponent, power_fraction};
    end

    // FREQUENCY VALID
    // Taken in the header's cycle, so that the flag in the header and the
    // field in beat 3 always agree.
    wire prompt_nonzero   = |prompt_value;
    wire previous_nonzero = |previous_prompt;

    assign frequency_valid = prompt_stored & start_delivered & ~overrun_flag
                           & ~fresh_covariance & prompt_nonzero & previous_nonzero;

    reg frequency_used;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frequency_used <= 1'b0;
        else if (deliver)
            frequency_used <= frequency_valid;
    end

    // BEAT 3
    wire [15:0] frequency = frequency_used ? phase_step : 16'd0;

    assign beat = {code, prompt_phase, frequency, power_field};

endmodule
