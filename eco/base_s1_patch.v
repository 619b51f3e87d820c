// Epoch guard of base stepping 1 as logic between the base netlist's nets, for the spare cells.
module base_s1_patch (
    // SEQUENCER
    input  wire       busy,
    input  wire       running,
    input  wire       proceed,
    input  wire       use_reset,
    input  wire [4:0] channel,
    input  wire       tap_requests_3,
    input  wire       state_requests_2,
    input  wire       tap_captures_3,
    input  wire       state_captures_2,
    input  wire       covariance_requests_4,
    input  wire [2:0] covariance_valid_pipe,
    input  wire       steer_taken_n,        // the base netlist's inverted steer_taken

    // QUEUE, CLOSINGS, STEERING, COMMANDS
    input  wire [5:0] queue_count,
    input  wire       close_valid,
    input  wire [4:0] close_channel,
    input  wire       epoch_valid,
    input  wire [4:0] epoch_channel,
    input  wire       steer_valid,
    input  wire       epoch_valid_next,       // the base netlist's D of epoch_valid
    input  wire       command_state_request,
    input  wire [2:0] command_count,
    input  wire       covariance_strobe,
    input  wire [4:0] strobe_channel,

    // GUARD REGISTERS
    input  wire       marked,
    input  wire       take_epoch,
    input  wire       lost_ready,
    output wire       marked_next,
    output wire       take_epoch_next,
    output wire       lost_ready_next,

    // NEW DRIVERS
    output wire       start_proceed,        // proceed as the program start sees it
    output wire       drop_proceed,         // proceed as the run's drop sees it
    output wire       steer_taken_n_guarded,
    output wire       queue_epoch_valid,
    output wire [4:0] queue_epoch_channel,
    output wire       queue_epoch_channel_3_n,   // for the loads of a repair inverter of bit 3
    output wire       mark_covariance_strobe,
    output wire [4:0] mark_strobe_channel
);

    // MARKS
    wire loading       = busy & ~running;
    wire reads_open    = loading & (~tap_requests_3 | ~state_requests_2);
    wire closing_match = (close_valid & (close_channel == channel))
                       | ((epoch_valid | take_epoch) & (epoch_channel == channel));

    assign marked_next     = busy & (marked | (reads_open & closing_match));
    assign take_epoch_next = ~busy & (queue_count != 6'd0) & epoch_valid;

    // LOSS CYCLE
    wire loads_in = tap_captures_3 & state_captures_2 & covariance_requests_4 & ~|covariance_valid_pipe;
    // The spare register's output is weak for a dozen loads across the
    // engine, so two spare buffers drive the loss cycle's signal, one to the
    // queue's side and one to the command input's.
    wire lost;
    wire lost_command;

    sky130_fd_sc_hd__buf_4 lost_buffer (
        .A (lost_ready),
        .X (lost)
    );

    sky130_fd_sc_hd__buf_4 lost_command_buffer (
        .A (lost_ready),
        .X (lost_command)
    );

    wire restore  = lost_command & use_reset;
    wire command_busy = command_state_request | (command_count != 3'd0);

    assign lost_ready_next = busy & marked & proceed & loads_in & steer_valid & ~lost
                           & ~epoch_valid_next & ~command_busy;

    assign start_proceed          = proceed & ~marked;
    assign drop_proceed           = proceed & ~lost;
    assign steer_taken_n_guarded  = steer_taken_n & ~lost;
    assign queue_epoch_valid      = epoch_valid | lost;
    assign queue_epoch_channel_3_n = ~queue_epoch_channel[3];

    // The queue's channel bits reach up to 26 gates across the queue, which
    // registers of drive 2 and 4 served before, so a spare buffer follows
    // each multiplexer.
    wire [4:0] queue_epoch_channel_selected = lost ? channel : epoch_channel;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_channel_buffer
            sky130_fd_sc_hd__buf_4 channel_buffer (
                .A (queue_epoch_channel_selected[bit_index]),
                .X (queue_epoch_channel[bit_index])
            );
        end
    endgenerate
    assign mark_covariance_strobe = covariance_strobe | restore;
    assign mark_strobe_channel    = restore ? channel : strobe_channel;

endmodule
