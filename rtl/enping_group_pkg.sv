// Constants of the group core
package enping_group_pkg;

  // Register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h01;
  localparam logic [7:0] ADDR_CONTROL    = 8'h02;
  localparam logic [7:0] ADDR_HOLDOFF    = 8'h03;
  localparam logic [7:0] ADDR_WTR        = 8'h04;
  localparam logic [7:0] ADDR_TICK       = 8'h05;
  localparam logic [7:0] ADDR_DEGRADE    = 8'h06;
  localparam logic [7:0] ADDR_MAXLEN     = 8'h07;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_EVENTS     = 8'h09;
  localparam logic [7:0] ADDR_ATTN_MASK  = 8'h0A;
  localparam logic [7:0] ADDR_SWITCH_GAP = 8'h0B;
  localparam logic [7:0] ADDR_COUNTERS   = 8'h10;

  localparam logic [7:0] NODE_KIND_GROUP = 8'h47;
  localparam logic [7:0] GROUP_REVISION  = 8'h00;

  // Counters, in address order from ADDR_COUNTERS
  localparam int COUNT_DELIVERED     = 0;
  localparam int COUNT_DUPLICATE     = 1;
  localparam int COUNT_RESYNC        = 2;
  localparam int COUNT_WRK_CRC24     = 3;
  localparam int COUNT_STB_CRC24     = 4;
  localparam int COUNT_WRK_CRC32     = 5;
  localparam int COUNT_STB_CRC32     = 6;
  localparam int COUNT_WRK_TRUNCATED = 7;
  localparam int COUNT_STB_TRUNCATED = 8;
  localparam int COUNT_SWITCH        = 9;
  localparam int COUNT_OUT_OF_WINDOW = 10;
  localparam int COUNT_LOST          = 11;
  localparam int COUNT_TRACKER       = 12;
  localparam int COUNTERS            = 13;

  // Sticky event bits
  localparam int EVENT_SWITCH        = 0;
  localparam int EVENT_LOST          = 1;
  localparam int EVENT_RESYNC        = 2;
  localparam int EVENT_OUT_OF_WINDOW = 3;
  localparam int EVENTS              = 5;

  // CONTROL commands
  localparam logic [1:0] COMMAND_CLEAR  = 2'd0;
  localparam logic [1:0] COMMAND_LO     = 2'd1;
  localparam logic [1:0] COMMAND_FS     = 2'd2;
  localparam logic [1:0] COMMAND_MS     = 2'd3;

  // Winning request codes (STATUS[7:5])
  localparam logic [2:0] REQUEST_NR     = 3'd0;
  localparam logic [2:0] REQUEST_WTR    = 3'd1;
  localparam logic [2:0] REQUEST_MS     = 3'd2;
  localparam logic [2:0] REQUEST_SD     = 3'd3;
  localparam logic [2:0] REQUEST_SF_W   = 3'd4;
  localparam logic [2:0] REQUEST_FS     = 3'd5;
  localparam logic [2:0] REQUEST_SF_P   = 3'd6;
  localparam logic [2:0] REQUEST_LO     = 3'd7;

  // Register reset values
  localparam logic [15:0] RESET_WTR       = 16'd300;
  localparam logic [15:0] RESET_TICK      = 16'd1124;
  localparam logic [15:0] RESET_THRESHOLD = 16'd16;
  localparam logic [15:0] RESET_WINDOW    = 16'd1000;
  localparam logic [13:0] RESET_MAXLEN    = 14'd9728;
  localparam logic [EVENTS-1:0] RESET_ATTN_MASK = 5'b10010;

  // Output credits held after reset
  localparam logic [3:0] CREDITS = 4'd8;

  // The tracker frees the standby before its ingress has to drop. The margins cover the
  // free pointer's two register stages on its way into the ingress.
  localparam logic [9:0] STANDBY_WORD_MARGIN = 10'd8;
  localparam logic [8:0] STANDBY_DESC_MARGIN = 9'd4;

  // A guard ends once the suspect copy's write pointer has entered the fifth 128-word
  // epoch after the one it started in, so it lasts 513 to 640 words.
  localparam logic [2:0] GUARD_EPOCHS = 3'd5;

  // Pointer a is ahead of pointer b (both within half the pointer range)
  function automatic logic word_ahead(input logic [9:0] a, input logic [9:0] b);
    return 1'((b - a) >> 9);
  endfunction

endpackage
