// ============================================================================
// cgs_tb_if.sv  Pins of cgs_top as seen by the testbench
// ============================================================================

`timescale 1ns/1ps

interface cgs_tb_if;

  logic        clk;
  logic        rst_n;

  // Event inputs
  logic [7:0]  ev_valid;
  logic [7:0][95:0] ev_data;
  wire  [7:0]  ev_ready;

  // Grant outputs
  wire  [7:0]  gnt_valid;
  logic [7:0]  gnt_ready;
  wire  [7:0][63:0] gnt_data;

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Scan
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

endinterface
