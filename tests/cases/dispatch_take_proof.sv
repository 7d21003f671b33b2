// ============================================================================
// dispatch_take_proof.sv  Test input, first-grant pointer move without take
// ============================================================================

// Clock of the formal run. The .sby file replaces this with a module that
// toggles it on the global clock, which read_slang does not provide.
(* blackbox *)
module dispatch_take_clock (
  output logic clk
);
endmodule

// Register file macro, cut in the script so that its read data is free
(* blackbox *)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
endmodule

// ============================================================================
// Pin contract between the top and one bank
// ============================================================================

// The rules hold once a reset has been applied through a copy of the bank's
// pin register. The copy counts only from its second edge on, because before
// the first edge it and the bank's own register hold different free values.
module dispatch_take_contract
  import cgs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] ev_valid,
  input  logic              init_done,
  output logic              done_cleared,
  output logic              done_kept,
  output logic              events_held
);

  logic started = 1'b0;
  logic armed   = 1'b0;
  logic reset;
  logic last_reset;
  logic last_done;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    reset      <= !rst_n;
    armed      <= armed || (started && reset);
    last_reset <= reset;
    last_done  <= init_done;
  end

  // Initialisation flag of the bank
  assign done_cleared = !armed || !last_reset || !init_done;
  assign done_kept    = !armed || !last_done || last_reset || init_done;

  // Events from the top
  assign events_held  = !armed || reset || init_done || (ev_valid == '0);

endmodule

// ============================================================================
// Lane with a second dispatcher built from the mutated copy
// ============================================================================

// The copy takes the inputs of the lane's own dispatcher. While their
// outputs and pointers agree, a lane built around the copy runs exactly as
// the RTL lane.
module dispatch_take_lane
  import cgs_pkg::*;
#(
  parameter int FIRST_PORT = 6,
  parameter int PORTS      = 2,
  parameter int ENTRIES    = 4,
  parameter bit CONTRACT   = 1,
  parameter bit INVARIANTS = 1
) (
  input  logic                                              reset,
  input  logic                                              scan_en,
  input  logic                                              running,
  input  logic                                              init_write,
  input  logic [6:0]                                        init_slot,
  input  logic [CREDIT_WIDTH-1:0]                           credit_size,
  input  logic [CREDIT_WIDTH-1:0]                           credit_size_next,
  input  logic [CAPACITY_WIDTH-1:0]                         pool_capacity_next,
  input  logic [TIMEOUT_WIDTH-1:0]                          timeout,
  input  logic [PATHS-1:0][3:0]                             weights,
  input  logic [AGE_WIDTH-1:0]                              age,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_valid,
  input  bank_event_t [INPUTS-1:0][ENTRIES-1:0]             entries,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_first,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_blocked,
  input  logic [INPUTS-1:0][ENTRIES-1:0][ENTRIES-1:0]       entry_older,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_holding,
  input  logic [INPUTS-1:0][ENTRIES-1:0][1:0]               entry_wait,
  input  logic [INPUTS-1:0][ENTRIES-1:0][ARRIVAL_WIDTH-1:0] entry_arrival,
  input  logic                                              first_pop,
  input  logic                                              queue_pop
);

  logic clk;

  dispatch_take_clock u_clock (.clk(clk));

  logic [INPUTS-1:0][ENTRIES-1:0] pop;
  logic [PORTS-1:0]               port_ready;
  logic                           first_valid;
  bank_grant_t                    first_head;
  logic [ARRIVAL_WIDTH-1:0]       first_arrival;
  logic                           queue_valid;
  bank_grant_t                    queue_head;
  logic                           formed;
  logic                           clipped;
  logic                           empty;
  logic                           reclaimed;

  cgs_lane #(
    .FIRST_PORT (FIRST_PORT),
    .PORTS      (PORTS),
    .ENTRIES    (ENTRIES)
  ) u_lane (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .running            (running),
    .init_write         (init_write),
    .init_slot          (init_slot),
    .credit_size        (credit_size),
    .credit_size_next   (credit_size_next),
    .pool_capacity_next (pool_capacity_next),
    .timeout            (timeout),
    .weights            (weights),
    .age                (age),
    .entry_valid        (entry_valid),
    .entries            (entries),
    .entry_first        (entry_first),
    .entry_blocked      (entry_blocked),
    .entry_older        (entry_older),
    .entry_holding      (entry_holding),
    .entry_wait         (entry_wait),
    .entry_arrival      (entry_arrival),
    .pop                (pop),
    .port_ready         (port_ready),
    .first_valid        (first_valid),
    .first_head         (first_head),
    .first_arrival      (first_arrival),
    .first_pop          (first_pop),
    .queue_valid        (queue_valid),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .formed             (formed),
    .clipped            (clipped),
    .empty              (empty),
    .reclaimed          (reclaimed)
  );

  // --------------------------------------------------------------------------
  // Mutated dispatcher
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]               port_room;
  logic                           first_free;
  logic                           withhold;
  logic                           take;
  logic                           copy_request;
  logic                           copy_second_request;
  logic                           copy_first_request;
  taken_event_t                   copy_selected;
  logic                           copy_selected_first;
  logic [INPUTS-1:0][ENTRIES-1:0] copy_pop;

  assign port_room  = u_lane.room;
  assign first_free = u_lane.first_free;
  assign withhold   = u_lane.withhold;
  assign take       = u_lane.take_event && !u_lane.head_waits;

  cgs_event_dispatch_copy #(
    .FIRST_PORT (FIRST_PORT),
    .PORTS      (PORTS),
    .ENTRIES    (ENTRIES)
  ) u_copy (
    .clk            (clk),
    .reset          (reset),
    .entry_valid    (entry_valid),
    .entries        (entries),
    .entry_first    (entry_first),
    .entry_blocked  (entry_blocked),
    .entry_older    (entry_older),
    .entry_holding  (entry_holding),
    .entry_wait     (entry_wait),
    .port_room      (port_room),
    .first_free     (first_free),
    .withhold       (withhold),
    .take           (take),
    .request        (copy_request),
    .second_request (copy_second_request),
    .first_request  (copy_first_request),
    .selected       (copy_selected),
    .selected_first (copy_selected_first),
    .pop            (copy_pop)
  );

  // --------------------------------------------------------------------------
  // Bank rule
  // --------------------------------------------------------------------------

  // The lane's reset and running come from the bank's pin register and
  // init_done, so armed follows the contract's definition.
  logic started = 1'b0;
  logic armed   = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    armed   <= armed || (started && reset);
  end

  if (CONTRACT) begin : g_contract
    always_comb begin
      if (armed && !reset && !running)
        assume (entry_valid == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  always_comb begin
    if (armed) begin
      equal_request:        assert (copy_request == u_lane.u_dispatch.request);
      equal_second_request: assert (copy_second_request == u_lane.u_dispatch.second_request);
      equal_first_request:  assert (copy_first_request == u_lane.u_dispatch.first_request);
      equal_selected:       assert (copy_selected == u_lane.u_dispatch.selected);
      equal_selected_first: assert (copy_selected_first == u_lane.u_dispatch.selected_first);
      equal_pop:            assert (copy_pop == u_lane.u_dispatch.pop);
    end
  end

  // A first-grant request is taken in every cycle out of reset, and both
  // copies keep equal pointers. These hold only with the bank rule.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (armed) begin
        first_taken:         assert (reset || !u_lane.u_dispatch.first_request || u_lane.u_dispatch.take);
        equal_event_pointer: assert (u_copy.event_pointer == u_lane.u_dispatch.event_pointer);
        equal_first_pointer: assert (u_copy.first_pointer == u_lane.u_dispatch.first_pointer);
      end
    end
  end

endmodule

// ============================================================================
// Bank with its RAMs cut
// ============================================================================

module dispatch_take_bank
  import cgs_pkg::*;
#(
  parameter bit EVENT_RULE = 1
) (
  input  logic                               rst_n,
  input  logic [INPUTS-1:0]                  ev_valid,
  input  logic [INPUTS*BANK_EVENT_WIDTH-1:0] ev_data,
  input  logic                               gnt_credit,
  input  logic                               gnt_first_credit,
  input  logic                               gnt_delivered,
  input  logic                               gnt_delivered_age,
  input  logic [CREDIT_WIDTH-1:0]            cfg_credit_size,
  input  logic [CAPACITY_WIDTH-1:0]          cfg_pool_capacity,
  input  logic [TIMEOUT_WIDTH-1:0]           cfg_timeout,
  input  logic [31:0]                        cfg_weights,
  input  logic                               tick,
  input  logic                               scan_en,
  input  logic [3:0]                         scan_in
);

  logic clk;

  dispatch_take_clock u_clock (.clk(clk));

  logic [INPUTS-1:0] ev_credit;
  logic              gnt_valid;
  bank_link_t        gnt_data;
  logic              init_done;
  logic [2:0]        count_clipped;
  logic [2:0]        count_empty;
  logic [2:0]        count_reclaimed;
  logic [3:0]        scan_out;

  cgs_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .ev_valid          (ev_valid),
    .ev_data           (ev_data),
    .ev_credit         (ev_credit),
    .gnt_valid         (gnt_valid),
    .gnt_data          (gnt_data),
    .gnt_credit        (gnt_credit),
    .gnt_first_credit  (gnt_first_credit),
    .gnt_delivered     (gnt_delivered),
    .gnt_delivered_age (gnt_delivered_age),
    .cfg_credit_size   (cfg_credit_size),
    .cfg_pool_capacity (cfg_pool_capacity),
    .cfg_timeout       (cfg_timeout),
    .cfg_weights       (cfg_weights),
    .tick              (tick),
    .init_done         (init_done),
    .count_clipped     (count_clipped),
    .count_empty       (count_empty),
    .count_reclaimed   (count_reclaimed),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  logic done_cleared;
  logic done_kept;
  logic events_held;

  dispatch_take_contract u_contract (
    .clk          (clk),
    .rst_n        (rst_n),
    .ev_valid     (ev_valid),
    .init_done    (init_done),
    .done_cleared (done_cleared),
    .done_kept    (done_kept),
    .events_held  (events_held)
  );

  // Initialisation facts, which the top's proof assumes
  always_comb begin
    reset_copied:     assert (!u_contract.armed || u_contract.reset == u_bank.reset);
    init_cleared:     assert (done_cleared);
    init_kept:        assert (done_kept);
  end

  // Queue entries under the top's event rule
  if (EVENT_RULE) begin : g_events
    always_comb begin
      assume (events_held);
      if (u_contract.armed && !u_bank.reset && !init_done)
        no_entry: assert (u_bank.entry_valid == '0);
    end
  end

endmodule

// ============================================================================
// Top with abstract banks
// ============================================================================

// Every bank of cgs_top is the abstract cgs_bank of the bank file, whose
// outputs are free apart from the initialisation facts and which asserts
// the event rule at its pins.
module dispatch_take_top #(
  parameter bit INVARIANTS = 1
) (
  input  logic        rst_n,
  input  logic        ev0_valid,
  input  logic [95:0] ev0_data,
  input  logic        ev1_valid,
  input  logic [95:0] ev1_data,
  input  logic        ev2_valid,
  input  logic [95:0] ev2_data,
  input  logic        ev3_valid,
  input  logic [95:0] ev3_data,
  input  logic        ev4_valid,
  input  logic [95:0] ev4_data,
  input  logic        ev5_valid,
  input  logic [95:0] ev5_data,
  input  logic        ev6_valid,
  input  logic [95:0] ev6_data,
  input  logic        ev7_valid,
  input  logic [95:0] ev7_data,
  input  logic [7:0]  gnt_ready,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        scan_en,
  input  logic [15:0] scan_in
);

  logic clk;

  dispatch_take_clock u_clock (.clk(clk));

  logic [7:0]       ev_ready;
  logic [7:0]       gnt_valid;
  logic [7:0][63:0] gnt_data;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic [15:0]      scan_out;

  cgs_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev0_valid     (ev0_valid),
    .ev0_ready     (ev_ready[0]),
    .ev0_data      (ev0_data),
    .ev1_valid     (ev1_valid),
    .ev1_ready     (ev_ready[1]),
    .ev1_data      (ev1_data),
    .ev2_valid     (ev2_valid),
    .ev2_ready     (ev_ready[2]),
    .ev2_data      (ev2_data),
    .ev3_valid     (ev3_valid),
    .ev3_ready     (ev_ready[3]),
    .ev3_data      (ev3_data),
    .ev4_valid     (ev4_valid),
    .ev4_ready     (ev_ready[4]),
    .ev4_data      (ev4_data),
    .ev5_valid     (ev5_valid),
    .ev5_ready     (ev_ready[5]),
    .ev5_data      (ev5_data),
    .ev6_valid     (ev6_valid),
    .ev6_ready     (ev_ready[6]),
    .ev6_data      (ev6_data),
    .ev7_valid     (ev7_valid),
    .ev7_ready     (ev_ready[7]),
    .ev7_data      (ev7_data),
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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------

  // The abstract banks copy one reset pin, so their contract registers agree
  // with bank 0 and with the tree stage that resets the top. These hold only
  // for a top whose event inputs wait for every bank.
  logic       armed;
  logic       reset;
  logic [7:0] copies_agree;

  assign armed = u_top.u_bank0.u_contract.armed;
  assign reset = u_top.u_bank0.u_contract.reset;

  assign copies_agree = {
    u_top.u_bank7.u_contract.armed == armed && u_top.u_bank7.u_contract.reset == reset,
    u_top.u_bank6.u_contract.armed == armed && u_top.u_bank6.u_contract.reset == reset,
    u_top.u_bank5.u_contract.armed == armed && u_top.u_bank5.u_contract.reset == reset,
    u_top.u_bank4.u_contract.armed == armed && u_top.u_bank4.u_contract.reset == reset,
    u_top.u_bank3.u_contract.armed == armed && u_top.u_bank3.u_contract.reset == reset,
    u_top.u_bank2.u_contract.armed == armed && u_top.u_bank2.u_contract.reset == reset,
    u_top.u_bank1.u_contract.armed == armed && u_top.u_bank1.u_contract.reset == reset,
    1'b1
  };

  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (u_top.u_bank0.u_contract.started) begin
        banks_agree: assert (&copies_agree);
        tree_reset:  assert (reset == !u_top.top_rst_n);
      end
      if (armed)
        ready_done: assert (!u_top.ready || &u_top.init_done);
    end

    // Nothing enters or waits in an event input before every bank is done
    for (genvar i = 0; i < 8; i++) begin : g_input
      always_comb begin
        if (armed) begin
          input_done: assert (&u_top.init_done
                              || !(u_top.g_ingress[i].u_ingress.ev_ready
                                   || u_top.g_ingress[i].u_ingress.held_valid));
        end
      end
    end
  end

endmodule
