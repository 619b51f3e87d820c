// Operand source, preload and destination codes shared by the engine's sequencer, datapath and register file.

// A SOURCES
localparam [3:0] A_ENTRY       = 4'd1;
localparam [3:0] A_VECTOR      = 4'd2;
localparam [3:0] A_EARLY       = 4'd3;
localparam [3:0] A_PROMPT      = 4'd4;
localparam [3:0] A_LATE        = 4'd5;
localparam [3:0] A_SCALE       = 4'd6;
localparam [3:0] A_DENOMINATOR = 4'd7;
localparam [3:0] A_ERROR       = 4'd8;

// B SOURCES
localparam [2:0] B_SNAPSHOT   = 3'd1;
localparam [2:0] B_GAIN       = 3'd2;
localparam [2:0] B_STEERING   = 3'd3;
localparam [2:0] B_FORGETTING = 3'd4;
localparam [2:0] B_ESTIMATE   = 3'd5;
localparam [2:0] B_BYPASS     = 3'd6;

// PRELOADS
localparam [1:0] PRELOAD_ZERO     = 2'd0;
localparam [1:0] PRELOAD_DIAGONAL = 2'd1;
localparam [1:0] PRELOAD_ENTRY    = 2'd2;
localparam [1:0] PRELOAD_TWO      = 2'd3;

// DESTINATIONS
localparam [3:0] DEST_NONE       = 4'd0;
localparam [3:0] DEST_VECTOR     = 4'd1;
localparam [3:0] DEST_DIAGONAL   = 4'd2;
localparam [3:0] DEST_ENTRY      = 4'd3;
localparam [3:0] DEST_GAIN       = 4'd4;
localparam [3:0] DEST_WEIGHT     = 4'd5;
localparam [3:0] DEST_COMBINE    = 4'd6;
localparam [3:0] DEST_SCALE      = 4'd7;
localparam [3:0] DEST_NORM       = 4'd8;
localparam [3:0] DEST_ERROR      = 4'd9;
localparam [3:0] DEST_ESTIMATE   = 4'd10;
localparam [3:0] DEST_QUADRATIC  = 4'd11;
localparam [3:0] DEST_CONSTRAINT = 4'd12;
localparam [3:0] DEST_POWER      = 4'd13;  // final revision, the prompt power
