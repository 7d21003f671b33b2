// ============================================================================
// cgs_tb.sv  Self-checking top-level testbench of Ouzel-CGS
// ============================================================================

`timescale 1ns/1ps

module cgs_tb;

  import cgs_tb_bench_pkg::*;

  cgs_tb_if bus ();

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin : clock_source
    real period;
    period = 0.952;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.952;
    bus.clk = 1'b0;
    forever begin
      #(period / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  // ==========================================================================
  // Design inputs
  // ==========================================================================

  // The inputs are copied from the interface at a fixed point of each cycle,
  // after the bench has driven them. Logic fed straight from signals written
  // through a virtual interface is not re-evaluated by every simulator.
  logic             rst_n;
  logic [7:0]       ev_valid;
  logic [7:0][95:0] ev_data;
  logic [7:0]       gnt_ready;
  logic             ahb_hsel;
  logic [31:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [2:0]       ahb_hburst;
  logic [3:0]       ahb_hprot;
  logic [31:0]      ahb_hwdata;
  logic             scan_en;
  logic [15:0]      scan_in;

  task automatic copy_inputs();
    rst_n      = bus.rst_n;
    ev_valid   = bus.ev_valid;
    ev_data    = bus.ev_data;
    gnt_ready  = bus.gnt_ready;
    ahb_hsel   = bus.ahb_hsel;
    ahb_haddr  = bus.ahb_haddr;
    ahb_htrans = bus.ahb_htrans;
    ahb_hwrite = bus.ahb_hwrite;
    ahb_hsize  = bus.ahb_hsize;
    ahb_hburst = bus.ahb_hburst;
    ahb_hprot  = bus.ahb_hprot;
    ahb_hwdata = bus.ahb_hwdata;
    scan_en    = bus.scan_en;
    scan_in    = bus.scan_in;
  endtask

  initial begin : input_copy
    real period;
    period = 0.952;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.952;
    #(period / 16.0);
    copy_inputs();
    forever begin
      @(posedge bus.clk);
      #(period * 0.375);
      copy_inputs();
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  cgs_top dut (
    .clk           (bus.clk),
    .rst_n         (rst_n),
    .ev0_valid     (ev_valid[0]),
    .ev0_ready     (bus.ev_ready[0]),
    .ev0_data      (ev_data[0]),
    .ev1_valid     (ev_valid[1]),
    .ev1_ready     (bus.ev_ready[1]),
    .ev1_data      (ev_data[1]),
    .ev2_valid     (ev_valid[2]),
    .ev2_ready     (bus.ev_ready[2]),
    .ev2_data      (ev_data[2]),
    .ev3_valid     (ev_valid[3]),
    .ev3_ready     (bus.ev_ready[3]),
    .ev3_data      (ev_data[3]),
    .ev4_valid     (ev_valid[4]),
    .ev4_ready     (bus.ev_ready[4]),
    .ev4_data      (ev_data[4]),
    .ev5_valid     (ev_valid[5]),
    .ev5_ready     (bus.ev_ready[5]),
    .ev5_data      (ev_data[5]),
    .ev6_valid     (ev_valid[6]),
    .ev6_ready     (bus.ev_ready[6]),
    .ev6_data      (ev_data[6]),
    .ev7_valid     (ev_valid[7]),
    .ev7_ready     (bus.ev_ready[7]),
    .ev7_data      (ev_data[7]),
    .gnt0_valid    (bus.gnt_valid[0]),
    .gnt0_ready    (gnt_ready[0]),
    .gnt0_data     (bus.gnt_data[0]),
    .gnt1_valid    (bus.gnt_valid[1]),
    .gnt1_ready    (gnt_ready[1]),
    .gnt1_data     (bus.gnt_data[1]),
    .gnt2_valid    (bus.gnt_valid[2]),
    .gnt2_ready    (gnt_ready[2]),
    .gnt2_data     (bus.gnt_data[2]),
    .gnt3_valid    (bus.gnt_valid[3]),
    .gnt3_ready    (gnt_ready[3]),
    .gnt3_data     (bus.gnt_data[3]),
    .gnt4_valid    (bus.gnt_valid[4]),
    .gnt4_ready    (gnt_ready[4]),
    .gnt4_data     (bus.gnt_data[4]),
    .gnt5_valid    (bus.gnt_valid[5]),
    .gnt5_ready    (gnt_ready[5]),
    .gnt5_data     (bus.gnt_data[5]),
    .gnt6_valid    (bus.gnt_valid[6]),
    .gnt6_ready    (gnt_ready[6]),
    .gnt6_data     (bus.gnt_data[6]),
    .gnt7_valid    (bus.gnt_valid[7]),
    .gnt7_ready    (gnt_ready[7]),
    .gnt7_data     (bus.gnt_data[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (bus.ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_hrdata    (bus.ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (bus.scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================

  cgs_tb_bench bench;

  initial begin : main
    bench = new(bus);
    fork
      bench.engine();
    join_none
    bench.run();
  end

`ifdef CGS_TRACE
  cgs_tb_trace trace ();
`endif

endmodule
