// ============================================================================
// cgs_event_queue.sv  Four-entry event queue of one input
// ============================================================================

module cgs_event_queue
  import cgs_pkg::*;
#(
  parameter  int ENTRIES     = 4,
  localparam int OWED_WIDTH  = $clog2(ENTRIES),
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Bank pins and cycle count
  input  logic                                  in_valid,
  input  bank_event_t                           in_event,
  input  logic [ARRIVAL_WIDTH-1:0]              count,

  // Ports of the bank with a ready slot
  input  logic [PORTS_PER_BANK-1:0]             port_ready,

  // Entries toward the lanes
  input  logic [ENTRIES-1:0]                    pop,
  output logic [ENTRIES-1:0]                    entry_valid,
  output bank_event_t [ENTRIES-1:0]             entries,
  output logic [ENTRIES-1:0]                    entry_first,
  output logic [ENTRIES-1:0]                    entry_blocked,
  output logic [ENTRIES-1:0][ENTRIES-1:0]       entry_older,
  output logic [ENTRIES-1:0]                    entry_holding,
  output logic [ENTRIES-1:0][1:0]               entry_wait,
  output logic [ENTRIES-1:0][ARRIVAL_WIDTH-1:0] entry_arrival,
  output logic                                  credit
);

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              lowest_free;
  logic [ENTRIES-1:0]              write;
  logic [ENTRIES-1:0]              fresh;
  logic                            in_first;
  logic                            pin_first;
  logic                            pin_valid;
  logic [ENTRIES-1:0]              in_same;
  logic [ENTRIES-1:0][ENTRIES-1:0] same;
  logic [ENTRIES-1:0]              popped;
  logic [OWED_WIDTH-1:0]           owed_last;
  logic [COUNT_WIDTH-1:0]          owed;

  // --------------------------------------------------------------------------
  // Pin side
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lowest_free[e] = !valid[e];
      for (int f = 0; f < e; f++) begin
        lowest_free[e] = lowest_free[e] && valid[f];
      end
    end
  end

  assign write = in_valid ? lowest_free : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '0;
    end else begin
      fresh <= write;
    end
  end

  // The first-grant class is judged once, from the ready bits of the cycle
  // in which the event reaches the pins, and then travels with the event.
  // It is registered once for the queue and copied into its entry in the
  // next cycle, which reads the register meanwhile, so that the class at
  // the pins loads one flop.
  assign in_first = (in_event.kind == KIND_DEMAND) && !port_ready[in_event.port];

  always_ff @(posedge clk) begin
    pin_first <= in_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  // Entries that the arriving event shares its port with, from the
  // registered ports alone, because this cycle's pops come late from the
  // lanes. A match with a free entry is masked where it is read.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      in_same[e] = in_event.port == entries[e].port;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                     gated_clk;
    bank_event_t              stored;
    logic [ARRIVAL_WIDTH-1:0] stored_arrival;
    logic [ENTRIES-2:0]       stored_same;
    logic [ENTRIES-2:0]       in_others;
    logic                     stored_first;
    logic [1:0]               waited;
    logic                     hold_match;
    logic                     hold_new;
    logic                     hold_stored;

    cgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e] || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored         <= in_event;
      stored_arrival <= count;
      stored_same    <= in_others;
    end

    always_ff @(posedge clk) begin
      if (fresh[e]) begin
        stored_first <= pin_first;
      end
    end

    assign entries[e]       = stored;
    assign entry_arrival[e] = stored_arrival;
    assign entry_first[e]   = fresh[e] ? pin_first : stored_first;

    // Wait since the write, as a thermometer: two cycles, three or more
    always_ff @(posedge clk) begin
      if (write[e]) begin
        waited <= '0;
      end else begin
        waited <= {waited[0], 1'b1};
      end
    end

    assign entry_wait[e] = waited;

    // Holding: a younger entry to the same port is of the first-grant
    // class. The port match at the pins is registered alone, and in the
    // next cycle it counts when an event arrived, this entry was valid
    // before it (not fresh), and the class in pin_first is set. The bit then
    // stays until this entry is written again, because the younger entry
    // cannot leave before it.
    always_ff @(posedge clk) begin
      hold_match <= in_same[e];
    end

    assign hold_new = hold_match && pin_valid && pin_first && !fresh[e];

    always_ff @(posedge clk) begin
      if (write[e]) begin
        hold_stored <= 1'b0;
      end else if (hold_new) begin
        hold_stored <= 1'b1;
      end
    end

    assign entry_holding[e] = hold_stored || hold_new;

    // Port matches with the other entries
    for (genvar f = 0; f < ENTRIES; f++) begin : g_other
      if (f < e) begin : g_below
        assign in_others[f] = in_same[f];
        assign same[e][f]   = stored_same[f];
      end else if (f > e) begin : g_above
        assign in_others[f-1] = in_same[f];
        assign same[e][f]     = stored_same[f-1];
      end else begin : g_self
        assign same[e][f] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= write | (valid & ~pop);
    end
  end

  assign entry_valid = valid;

  // --------------------------------------------------------------------------
  // Age
  // --------------------------------------------------------------------------

  // The age of a pair is set when its later entry is written, so it is
  // stale only while one of the two is free
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_pair
      logic earlier;

      always_ff @(posedge clk) begin
        if (write[a] || write[b]) begin
          earlier <= lowest_free[b];
        end
      end

      assign entry_older[b][a] = earlier;
      assign entry_older[a][b] = !earlier;
    end

    assign entry_older[a][a] = 1'b0;
  end

  // An older valid entry to the same port. It was valid when the entry was
  // written, so the entry's own match bits name it.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_blocked[e] = |(valid & entry_older[e] & same[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Entries that leave together return their credits one a cycle. The
  // credits owed are counted a cycle late from the registered pops, so that
  // this cycle's pops, which come late from the lanes, only raise the pulse.
  assign owed = COUNT_WIDTH'(owed_last) + COUNT_WIDTH'($countones(popped)) - COUNT_WIDTH'(credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      popped    <= '0;
      owed_last <= '0;
      credit    <= 1'b0;
    end else begin
      popped    <= pop;
      owed_last <= OWED_WIDTH'(owed);
      credit    <= (owed != '0) || (|pop);
    end
  end

endmodule
