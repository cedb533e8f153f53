// Constants shared by the top-level testbench and its case files.
package ppp_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] REG_INFO        = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_APPLY       = 8'h02;
  localparam logic [7:0] REG_EVENT_EN    = 8'h03;
  localparam logic [7:0] REG_THRESHOLD   = 8'h04;
  localparam logic [7:0] REG_G0          = 8'h08;
  localparam logic [7:0] REG_F0          = 8'h10;
  localparam logic [7:0] REG_H0          = 8'h18;
  localparam logic [7:0] REG_E0          = 8'h20;
  localparam logic [7:0] REG_CNT0        = 8'h30;  // CNT_CODEWORDS, then the other four
  localparam int         NUM_COUNTERS    = 5;

  localparam int          TB_NUM_EVENTS  = 7;
  localparam logic [15:0] INFO_VALUE     = 16'h5007;

  localparam logic [1:0] APPLY_IDLE      = 2'd0;
  localparam logic [1:0] APPLY_WAITING   = 2'd1;
  localparam logic [1:0] APPLY_BUSY      = 2'd2;

  // RING COMMANDS AND ANSWER CODES
  localparam logic [7:0] CMD_NOP         = 8'd0;
  localparam logic [7:0] CMD_READ        = 8'd1;
  localparam logic [7:0] CMD_WRITE       = 8'd2;
  localparam logic [7:0] CMD_RESERVED    = 8'd3;

  localparam logic [1:0] FRAME_ACCEPTED  = 2'd0;
  localparam logic [1:0] FRAME_BUSY      = 2'd1;
  localparam logic [1:0] FRAME_IN_RESET  = 2'd2;
  localparam logic [1:0] FRAME_RESERVED  = 2'd3;

  localparam logic [1:0] RESULT_DONE     = 2'd0;
  localparam logic [1:0] RESULT_REFUSED  = 2'd1;
  localparam logic [1:0] RESULT_ERROR    = 2'd2;
  localparam logic [1:0] RESULT_NONE     = 2'd3;

  // result masks, one bit per result code
  localparam logic [3:0] ALLOW_DONE      = 4'b0001;
  localparam logic [3:0] ALLOW_REFUSED   = 4'b0010;
  localparam logic [3:0] ALLOW_ERROR     = 4'b0100;

  // CASE FILE LAYOUT
  localparam logic [31:0] CASE_MAGIC     = 32'h5050_7462;
  localparam int TABLE_WORDS             = 4096;
  localparam int BEAT_WORDS              = 65536;
  localparam int EXPECT_WORDS            = 131072;
  localparam int MAX_CANDIDATES          = 16;

  localparam int TAB_MAGIC               = 0;
  localparam int TAB_RUN                 = 1;
  localparam int TAB_SETS                = 2;
  localparam int TAB_SEGMENTS            = 3;
  localparam int TAB_BEAT_WORDS          = 4;
  localparam int TAB_EXPECT_WORDS        = 5;
  localparam int TAB_COUNTERS            = 8;     // five run totals
  localparam int TAB_SET_BASE            = 'h100; // 64 words a set: count, then {addr, data}
  localparam int TAB_SET_STRIDE          = 'h40;
  localparam int TAB_SEG_BASE            = 'h800; // 32 words a segment
  localparam int TAB_SEG_STRIDE          = 'h20;

  localparam int SEG_BEAT_OFFSET         = 0;
  localparam int SEG_BEAT_COUNT          = 1;
  localparam int SEG_EXPECT_OFFSET       = 2;
  localparam int SEG_EXPECT_COUNT        = 3;
  localparam int SEG_SET                 = 4;     // set to program and apply first, or all ones
  localparam int SEG_CANDIDATES          = 5;
  localparam int SEG_FIRST_SWITCH        = 6;     // codeword index of candidate 0
  localparam int SEG_FLAGS               = 7;
  localparam int SEG_COUNTERS            = 8;     // five segment counters
  localparam int SEG_PARAM               = 16;    // run-specific

  localparam int SEG_FLAG_AFTER_RESET    = 0;     // first four beats are ignored by the core

endpackage
