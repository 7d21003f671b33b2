// ============================================================================
// egress_delivered_proof.sv  Test input, egress copy against the RTL
// ============================================================================

// Clock of the formal run. The .sby file replaces this with a module that
// toggles it on the global clock, which read_slang does not provide.
(* blackbox *)
module egress_delivered_clock (
  output logic clk
);
endmodule

// Pin registers of the bank for the delivery report, as cgs_bank builds them
module egress_delivered_pins (
  input  logic clk,
  input  logic rst_n,
  input  logic gnt_delivered,
  input  logic gnt_delivered_age,
  output logic delivered_pin,
  output logic delivered_age_pin
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delivered_pin     <= 1'b0;
      delivered_age_pin <= 1'b0;
    end else begin
      delivered_pin     <= gnt_delivered;
      delivered_age_pin <= gnt_delivered_age;
    end
  end

endmodule

module egress_delivered_proof
  import cgs_pkg::*;
#(
  parameter int RESET_CYCLES = 8,
  parameter bit INVARIANTS   = 1
) (
  input  logic             rst_n,
  input  logic [BANKS-1:0] init_done,
  input  logic             scan_en,
  input  logic [31:0]      time_value,
  input  logic             bank_gnt_valid,
  input  bank_link_t       bank_gnt_data,
  input  logic             gnt_ready
);

  logic clk;
  logic bank_rst_n;
  logic top_rst_n;
  logic bus_rst_n;
  logic ready;

  egress_delivered_clock u_clock (.clk(clk));

  cgs_reset_tree u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_done  (init_done),
    .bank_rst_n (bank_rst_n),
    .top_rst_n  (top_rst_n),
    .bus_rst_n  (bus_rst_n),
    .ready      (ready)
  );

  // --------------------------------------------------------------------------
  // RTL egress and its copy, each with the bank's pin registers
  // --------------------------------------------------------------------------

  logic                   rtl_gnt_valid;
  logic [GRANT_WIDTH-1:0] rtl_gnt_data;
  logic                   rtl_first_credit;
  logic                   rtl_queue_credit;
  logic                   rtl_delivered;
  logic                   rtl_delivered_age;
  logic                   rtl_delivered_pin;
  logic                   rtl_delivered_age_pin;

  logic                   copy_gnt_valid;
  logic [GRANT_WIDTH-1:0] copy_gnt_data;
  logic                   copy_first_credit;
  logic                   copy_queue_credit;
  logic                   copy_delivered;
  logic                   copy_delivered_age;
  logic                   copy_delivered_pin;
  logic                   copy_delivered_age_pin;

  cgs_egress u_rtl (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .time_value     (time_value),
    .bank_gnt_valid (bank_gnt_valid),
    .bank_gnt_data  (bank_gnt_data),
    .gnt_valid      (rtl_gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_data       (rtl_gnt_data),
    .first_credit   (rtl_first_credit),
    .queue_credit   (rtl_queue_credit),
    .delivered      (rtl_delivered),
    .delivered_age  (rtl_delivered_age)
  );

  egress_delivered_pins u_rtl_pins (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .gnt_delivered     (rtl_delivered),
    .gnt_delivered_age (rtl_delivered_age),
    .delivered_pin     (rtl_delivered_pin),
    .delivered_age_pin (rtl_delivered_age_pin)
  );

  cgs_egress_copy u_copy (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .time_value     (time_value),
    .bank_gnt_valid (bank_gnt_valid),
    .bank_gnt_data  (bank_gnt_data),
    .gnt_valid      (copy_gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_data       (copy_gnt_data),
    .first_credit   (copy_first_credit),
    .queue_credit   (copy_queue_credit),
    .delivered      (copy_delivered),
    .delivered_age  (copy_delivered_age)
  );

  egress_delivered_pins u_copy_pins (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .gnt_delivered     (copy_delivered),
    .gnt_delivered_age (copy_delivered_age),
    .delivered_pin     (copy_delivered_pin),
    .delivered_age_pin (copy_delivered_age_pin)
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // Edges in a row that sampled rst_n low, up to RESET_CYCLES. Once rst_n is
  // sampled low it stays low until RESET_CYCLES edges have sampled it.
  logic [3:0] low_edges = '0;

  always_ff @(posedge clk) begin
    if (rst_n)
      low_edges <= '0;
    else if (low_edges != 4'(RESET_CYCLES))
      low_edges <= low_edges + 4'd1;
  end

  always_comb begin
    if (low_edges != '0 && low_edges != 4'(RESET_CYCLES))
      assume (!rst_n);
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // The state is free at the start of the run, the reset tree's included.
  // After five edges the tree holds only values sampled from rst_n, and the
  // comparison starts after two edges in a row that reset the egress, which
  // is F+7 at the latest.
  logic [2:0] run_edges     = '0;
  logic       reset_applied = 1'b0;
  logic       compared      = 1'b0;
  logic       tree_flushed;

  assign tree_flushed = run_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!tree_flushed)
      run_edges <= run_edges + 3'd1;
    reset_applied <= tree_flushed && !top_rst_n;
    if (tree_flushed && !top_rst_n && reset_applied)
      compared <= 1'b1;
  end

  always_comb begin
    if (compared) begin
      equal_delivered_pin:     assert (copy_delivered_pin == rtl_delivered_pin);
      equal_delivered_age_pin: assert (copy_delivered_age_pin == rtl_delivered_age_pin);
      equal_gnt_valid:         assert (copy_gnt_valid == rtl_gnt_valid);
      equal_gnt_data:          assert (copy_gnt_data == rtl_gnt_data);
      equal_first_credit:      assert (copy_first_credit == rtl_first_credit);
      equal_queue_credit:      assert (copy_queue_credit == rtl_queue_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------

  // Once compared, the copies hold the same state, apart from the spare data
  // of the skid buffer while it is empty. These hold only for a copy equal
  // to the RTL.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (compared) begin
        assert (u_copy.passed == u_rtl.passed);
        assert (u_copy.seq == u_rtl.seq);
        assert (u_copy.delivered_age == u_rtl.delivered_age);
        assert (u_copy.delivered == u_rtl.delivered);
        assert (u_copy_pins.reset == u_rtl_pins.reset);
        assert (u_copy_pins.delivered_pin == u_rtl_pins.delivered_pin);
        assert (u_copy_pins.delivered_age_pin == u_rtl_pins.delivered_age_pin);

        assert (u_copy.u_first_queue.write_pointer == u_rtl.u_first_queue.write_pointer);
        assert (u_copy.u_first_queue.read_pointer == u_rtl.u_first_queue.read_pointer);
        assert (u_copy.u_first_queue.count == u_rtl.u_first_queue.count);
        assert (u_copy.u_queue.write_pointer == u_rtl.u_queue.write_pointer);
        assert (u_copy.u_queue.read_pointer == u_rtl.u_queue.read_pointer);
        assert (u_copy.u_queue.count == u_rtl.u_queue.count);
        assert (u_copy.u_first_queue.stored == u_rtl.u_first_queue.stored);
        assert (u_copy.u_queue.stored == u_rtl.u_queue.stored);

        assert (u_copy.u_skid.out_valid == u_rtl.u_skid.out_valid);
        assert (u_copy.u_skid.spare_valid == u_rtl.u_skid.spare_valid);
        assert (u_copy.u_skid.in_ready == u_rtl.u_skid.in_ready);
        assert (u_copy.u_skid.out_data == u_rtl.u_skid.out_data);
        assert (!u_rtl.u_skid.spare_valid || u_copy.u_skid.spare_data == u_rtl.u_skid.spare_data);
      end
    end

    // Enable latches of the entry clock gates
    for (genvar k = 0; k < 4; k++) begin : g_gate
      always_comb begin
        if (compared) begin
          assert (u_copy.u_first_queue.g_entry[k].u_gate.u_icg.enable_latch
                  == u_rtl.u_first_queue.g_entry[k].u_gate.u_icg.enable_latch);
          assert (u_copy.u_queue.g_entry[k].u_gate.u_icg.enable_latch
                  == u_rtl.u_queue.g_entry[k].u_gate.u_icg.enable_latch);
        end
      end
    end
  end

endmodule
