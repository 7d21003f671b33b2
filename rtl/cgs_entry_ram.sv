// ============================================================================
// cgs_entry_ram.sv  Slot entry storage of one port
// ============================================================================

module cgs_entry_ram
  import cgs_pkg::*;
(
  input  logic   clk,
  input  logic   read_enable,
  input  logic   [6:0] read_slot,
  output entry_t read_entry,
  input  logic   write_enable,
  input  logic   [6:0] write_slot,
  input  entry_t write_entry
);

  localparam int HALF = ENTRY_WIDTH / 2;

  logic [ENTRY_WIDTH-1:0] read_bits;
  logic [ENTRY_WIDTH-1:0] write_bits;

  assign write_bits = write_entry;
  assign read_entry = read_bits;

  // Low half
  fakeregfile_128x64 u_low (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wdata_in  (write_bits[HALF-1:0]),
    .wmask_in  ({HALF{1'b1}}),
    .rdata_out (read_bits[HALF-1:0])
  );

  // High half
  fakeregfile_128x64 u_high (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wdata_in  (write_bits[ENTRY_WIDTH-1:HALF]),
    .wmask_in  ({HALF{1'b1}}),
    .rdata_out (read_bits[ENTRY_WIDTH-1:HALF])
  );

endmodule
