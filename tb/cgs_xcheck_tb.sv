// ============================================================================
// cgs_xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module cgs_xcheck_tb;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================

  real period_ns;

  logic             clk;
  logic             rst_n;
  logic [7:0]       ev_valid;
  logic [7:0][95:0] ev_data;
  wire  [7:0]       ev_ready;
  wire  [7:0]       gnt_valid;
  logic [7:0]       gnt_ready;
  wire  [7:0][63:0] gnt_data;
  logic             ahb_hsel;
  logic [31:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [31:0]      ahb_hwdata;
  wire              ahb_hreadyout;
  wire              ahb_hresp;
  wire  [31:0]      ahb_hrdata;
  wire  [15:0]      scan_out;

  initial begin : clock_source
    period_ns = 0.952;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  cgs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev0_valid     (ev_valid[0]),
    .ev0_ready     (ev_ready[0]),
    .ev0_data      (ev_data[0]),
    .ev1_valid     (ev_valid[1]),
    .ev1_ready     (ev_ready[1]),
    .ev1_data      (ev_data[1]),
    .ev2_valid     (ev_valid[2]),
    .ev2_ready     (ev_ready[2]),
    .ev2_data      (ev_data[2]),
    .ev3_valid     (ev_valid[3]),
    .ev3_ready     (ev_ready[3]),
    .ev3_data      (ev_data[3]),
    .ev4_valid     (ev_valid[4]),
    .ev4_ready     (ev_ready[4]),
    .ev4_data      (ev_data[4]),
    .ev5_valid     (ev_valid[5]),
    .ev5_ready     (ev_ready[5]),
    .ev5_data      (ev_data[5]),
    .ev6_valid     (ev_valid[6]),
    .ev6_ready     (ev_ready[6]),
    .ev6_data      (ev_data[6]),
    .ev7_valid     (ev_valid[7]),
    .ev7_ready     (ev_ready[7]),
    .ev7_data      (ev_data[7]),
    .gnt0_valid    (gnt_valid[0]),
    .gnt0_ready    (gnt_ready[0]),
    .gnt0_data     (gnt_data[0]),
    .gnt1_valid    (gnt_valid[1]),
    .gnt1_ready    (gnt_ready[1]),
    .gnt1_data     (gnt_data[1]),
    .gnt2_valid    (gnt_valid[2]),
    .gnt2_ready    (gnt_ready[2]),
    .gnt2_data     (gnt_data[2]),
    .gnt3_valid    (gnt_valid[3]),
    .gnt3_ready    (gnt_ready[3]),
    .gnt3_data     (gnt_data[3]),
    .gnt4_valid    (gnt_valid[4]),
    .gnt4_ready    (gnt_ready[4]),
    .gnt4_data     (gnt_data[4]),
    .gnt5_valid    (gnt_valid[5]),
    .gnt5_ready    (gnt_ready[5]),
    .gnt5_data     (gnt_data[5]),
    .gnt6_valid    (gnt_valid[6]),
    .gnt6_ready    (gnt_ready[6]),
    .gnt6_data     (gnt_data[6]),
    .gnt7_valid    (gnt_valid[7]),
    .gnt7_ready    (gnt_ready[7]),
    .gnt7_data     (gnt_data[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The gate-level run reads the slave's state at its flops' QN pins
  wire [2:0] slave_state;

`ifdef CGS_NETLIST
  assign slave_state = ~{dut.\u_ahb_slave.state[2]$_DFF_P_ .QN,
                         dut.\u_ahb_slave.state[1]$_DFF_P_ .QN,
                         dut.\u_ahb_slave.state[0]$_DFF_P_ .QN};
`else
  assign slave_state = dut.u_ahb_slave.state;
`endif

  int edge_count;
  int errors;
  int grants;
  bit judge;

  // Outputs are read a quarter period before each edge, once the internal
  // reset has acted five edges after the first edge that samples rst_n low
  always @(posedge clk) begin
    #(period_ns * 0.75);
    if (judge && ($isunknown(ev_ready) || $isunknown(gnt_valid) || $isunknown(ahb_hreadyout) ||
                  $isunknown(ahb_hresp))) begin
      errors++;
      $display("ERROR: edge %0d: control output unknown: ev_ready %b gnt_valid %b hreadyout %b hresp %b",
               edge_count + 1, ev_ready, gnt_valid, ahb_hreadyout, ahb_hresp);
    end
    if (judge && $isunknown(slave_state)) begin
      errors++;
      $display("ERROR: edge %0d: AHB slave state unknown: %b", edge_count + 1, slave_state);
    end
    for (int index = 0; index < 8; index++)
      if (judge && gnt_valid[index] === 1'b1 && gnt_ready[index])
        grants++;
  end

  task automatic step();
    @(posedge clk);
    edge_count++;
    #(period_ns / 4.0);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Waits until hreadyout is high a quarter period before an edge. An
  // unknown hreadyout would hold the run for good, so the wait ends the run
  // after 200 edges.
  task automatic wait_hreadyout();
    int waited;
    waited = 0;
    #(period_ns / 2.0);
    while (ahb_hreadyout !== 1'b1) begin
      if (waited == 200) begin
        errors++;
        $display("ERROR: edge %0d: ahb_hreadyout not high for 200 edges: %b", edge_count + 1, ahb_hreadyout);
        finish_run();
      end
      waited++;
      step();
      #(period_ns / 2.0);
    end
  endtask

  task automatic wait_hready();
    wait_hreadyout();
    step();
  endtask

  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    wait_hready();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    wait_hreadyout();
    read = ahb_hrdata;
    step();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    logic [31:0] value;
    edge_count = -1;
    errors     = 0;
    grants     = 0;
    judge      = 1'b0;
    rst_n      = 1'b0;
    ev_valid   = '0;
    ev_data    = '0;
    gnt_ready  = '1;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;

    // Reset at its minimum length from the start state
    step();
    repeat (5)
      step();
    judge = 1'b1;
    repeat (2)
      step();
    rst_n = 1'b1;

    // Initialisation
    while (ev_ready !== 8'hFF && edge_count < 400)
      step();
    if (ev_ready !== 8'hFF) begin
      errors++;
      $display("ERROR: event inputs not ready 400 edges after the reset");
    end

    // Registers
    ahb_transfer(1'b1, 32'h04, 32'd8, value);
    ahb_transfer(1'b0, 32'h04, 32'd0, value);
    if (value[9:0] !== 10'd8) begin
      errors++;
      $display("ERROR: CREDIT_SIZE reads %h after a write of 8", value);
    end
    ahb_transfer(1'b0, 32'h00, 32'd0, value);
    if (value !== 32'h4F43_4753) begin
      errors++;
      $display("ERROR: ID reads %h", value);
    end

    // A demand on every input, to one port of each bank, then their returns
    for (int index = 0; index < 8; index++)
      ev_data[index] = {60'd0, 16'd20, 2'd0, 3'd0, 7'(index), 6'(8 * index + 2), 2'd0};
    ev_valid = '1;
    step();
    ev_valid = '0;
    repeat (40)
      step();
    for (int index = 0; index < 8; index++)
      ev_data[index] = {60'd0, 16'd20, 2'd0, 3'd0, 7'(index), 6'(8 * index + 2), 2'd1};
    ev_valid = '1;
    step();
    ev_valid = '0;
    gnt_ready = 8'h55;
    repeat (40)
      step();
    if (grants == 0) begin
      errors++;
      $display("ERROR: no grant for eight demands");
    end

    finish_run();
  end

endmodule
