// Circular beat buffer over the four SRAMs, written at stage 4 and read at stage 83.
module ppp_back_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STAGE 3, WRITE SIDE
  input  logic        buf_valid,
  input  logic        buf_start,
  input  logic [3:0]  buf_bits,
  input  logic [31:0] buf_samples,
  input  logic [27:0] buf_residuals,
  output logic        skip,

  // CONTROL TAPS
  input  logic        valid_4,
  input  logic        valid_82,
  input  logic        skip_82,
  input  logic        valid_83,

  // STAGE 84
  output logic [63:0] read_data
);

  import ppp_pkg::*;

  localparam logic [8:0] LAST_ENTRY = 9'(BEATS - 1);  // one codeword per SRAM

  // entry 0 of the SRAM after the one holding next
  function automatic logic [8:0] landing(input logic [8:0] next);
    return (next | LAST_ENTRY) + 9'd1;
  endfunction

  // Pointers carry a lap bit above the 256-entry address.
  logic [8:0] write_addr;  // entry of the last write (stage 4)
  logic [8:0] read_addr;   // entry of the last read (stage 83)
  logic [8:0] write_next;
  logic [8:0] read_next;
  logic [8:0] write_landing;

  assign write_next = write_addr + 9'd1;
  assign read_next = read_addr + 9'd1;
  assign write_landing = landing(write_next);

  // SKIP RULE
  // The landing entry must lie at most 176 entries ahead of the read pointer
  // (80 or more back to it), counted on nine bits so that a landing that has
  // lapped the read pointer is not taken for a distant one. The read pointer
  // replays the write pointer 79 cycles later and never passes an unread
  // entry, so the writer stays within 176 + 79 = 255 entries of it and cannot
  // overwrite one.
  assign skip = buf_start
              & ((write_next & LAST_ENTRY) != 9'd0)
              & (write_landing - read_next <= 9'd176);  // also holds when empty

  // WRITE SIDE, STAGE 4
  logic        write_clk;
  logic [63:0] write_data;

  ppp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (buf_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_addr <= '1;
    end else if (skip) begin
      write_addr <= write_landing;
    end else begin
      write_addr <= write_next;
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= {buf_residuals, buf_bits, buf_samples};
  end

  // READ ADDRESS, STAGE 83
  logic read_clk;

  ppp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (valid_82 | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_addr <= '1;
    end else if (skip_82) begin
      read_addr <= landing(read_next);
    end else begin
      read_addr <= read_next;
    end
  end

  // SRAMS
  logic [3:0][63:0] sram_data;

  for (genvar n = 0; n < 4; n++) begin : g_sram
    ppp_sram u_sram (
      .clk        (clk),
      .write_en   (valid_4 & (write_addr[7:6] == 2'(n))),
      .write_addr (write_addr[5:0]),
      .write_data (write_data),
      .read_en    (valid_83 & (read_addr[7:6] == 2'(n))),
      .read_addr  (read_addr[5:0]),
      .read_data  (sram_data[n])
    );
  end

  // READ SELECT, STAGE 84
  logic       select_clk;
  logic [1:0] read_select;

  ppp_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (valid_83),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_select <= read_addr[7:6];
  end

  assign read_data = sram_data[read_select];

endmodule
