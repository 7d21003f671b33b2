// ============================================================================
// cgs_tb_trace.sv  Stage trace of one demand through the design
// ============================================================================

// Run one test with the trace on, from the repository root:
//   $ tests/run_bench.sh --trace PORT SLOT TEST
// or, without the script, after a plain run has written build/tb/bench.f:
//   $ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
//       -j 4 --build-jobs 4 --top-module cgs_tb +define+CGS_TRACE -Mdir build/tb_trace/obj \
//       -o cgs_tb -f build/tb/bench.f tb/cgs_tb_trace.sv
//   $ build/tb_trace/obj/cgs_tb +test=burst +seed=13 +trace_port=42 +trace_slot=3
// The lane probe alone, on every lane:
//   $ tests/run_bench.sh --probe TEST
// Every trace build also hands the banks' pins to the testbench, for its
// queue and ready checks.

`ifdef CGS_TRACE

`timescale 1ns/1ps

module cgs_tb_trace;

  import cgs_pkg::*;

  int trace_port;
  int trace_slot;
  int trace_bank;
  int trace_lane;
  int local_port;
  bit enabled;

  // Lane probe, on one lane (+probe_bank, +probe_lane) or on all (+probe_all).
  // +probe_ops adds a line for each operation of the one lane.
  bit     probe_all;
  bit     probe_ops;
  int     probe_bank = -1;
  int     probe_lane = -1;
  int     lanes_probed;
  longint claim_from [8][4];
  bit     claim_before [8][4];
  bit     scrub_before [8][4];
  longint pick_from [8][4];

  // Probe results
  int     claims_timed;
  int     claims_untimed;
  int     scrubs_forced;
  int     scrub_wait_worst = -1;
  int     scrub_worst_bank = -1;
  int     scrub_worst_lane = -1;
  longint scrub_worst_from = -1;
  longint scrub_worst_taken = -1;
  int     picks_timed;
  int     picks_forced;
  int     pick_wait_worst = -1;
  int     pick_worst_bank = -1;
  int     pick_worst_lane = -1;
  longint pick_worst_from = -1;
  longint pick_worst_taken = -1;

  // Cycles of the traced demand's bank pins and execute stage, for the
  // operations that go ahead of it at dispatch and in the merge
  longint pin_cycle     = -1;
  longint execute_cycle = -1;
  bit     dispatched    = 1'b1;
  bit     merged        = 1'b1;

  // +trace_from and +trace_until limit the lines to a window of cycles,
  // for a slot that several demands use in turn
  longint trace_from;
  longint trace_until;

  initial begin
    probe_all = $test$plusargs("probe_all");
    probe_ops = $test$plusargs("probe_ops");
    void'($value$plusargs("probe_bank=%d", probe_bank));
    void'($value$plusargs("probe_lane=%d", probe_lane));
    for (int bank = 0; bank < 8; bank++)
      for (int lane = 0; lane < 4; lane++) begin
        claim_from[bank][lane] = -1;
        pick_from[bank][lane]  = -1;
        if (probed(bank, lane))
          lanes_probed++;
      end
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("trace_until=%d", trace_until))
      trace_until = 64'h7FFF_FFFF_FFFF_FFFF;
    enabled = $value$plusargs("trace_port=%d", trace_port) && $value$plusargs("trace_slot=%d", trace_slot);
    if (enabled) begin
      trace_bank = trace_port / 8;
      local_port = trace_port % 8;
      trace_lane = local_port / 2;
      $display("TRACE port %0d slot %0d: bank %0d lane %0d", trace_port, trace_slot, trace_bank, trace_lane);
    end
  end

  // One line for each stage that a demand to the traced port and slot
  // reaches, and for each grant of the slot at the bank and at the output:
  // accepted, bank_pin, dispatched, memory, execute, bank_grant, output.
  // Lines marked "ahead" give what the lane dispatched while the demand
  // waited at its queue head and what the merge sent while its first grant
  // waited in the lane.
  function automatic void stage(string what);
    if (cgs_tb.bench.cycle < trace_from || cgs_tb.bench.cycle > trace_until)
      return;
    $display("TRACE cycle %0d port %0d slot %0d %s", cgs_tb.bench.cycle, trace_port, trace_slot, what);
  endfunction

  function automatic bit traced_demand(logic [1:0] kind, int port, int slot);
    return enabled && kind == KIND_DEMAND && port == local_port && slot == trace_slot;
  endfunction

  function automatic string note_if(logic condition, string text);
    if (condition)
      return text;
    return "";
  endfunction

  function automatic string event_text(logic [1:0] kind, int port, int slot);
    string name;
    case (kind)
      KIND_DEMAND: name = "demand";
      KIND_LANDED: name = "landed";
      KIND_LOST:   name = "lost";
      default:     name = "echo";
    endcase
    return $sformatf("%s port %0d slot %0d", name, port, slot);
  endfunction

  // Signals are read half a cycle after the edge, after the bench has driven
  // the inputs and before it samples the outputs

  // --------------------------------------------------------------------------
  // Top pins
  // --------------------------------------------------------------------------

  always @(negedge cgs_tb.bus.clk) begin
    if (enabled) begin
      for (int index = 0; index < INPUTS; index++) begin
        logic [EVENT_WIDTH-1:0] word;
        word = cgs_tb.ev_data[index];
        if (cgs_tb.ev_valid[index] && cgs_tb.bus.ev_ready[index] === 1'b1 && word[95:36] == '0 &&
            word[1:0] == KIND_DEMAND && int'(word[7:2]) == trace_port && int'(word[14:8]) == trace_slot)
          stage($sformatf("accepted ev%0d", index));
      end
      if (cgs_tb.bus.gnt_valid[trace_bank] === 1'b1 &&
          int'(cgs_tb.bus.gnt_data[trace_bank][5:0]) == trace_port &&
          int'(cgs_tb.bus.gnt_data[trace_bank][12:6]) == trace_slot)
        stage(cgs_tb.gnt_ready[trace_bank] ? $sformatf("output gnt%0d", trace_bank)
                                           : $sformatf("output gnt%0d held", trace_bank));
    end
  end

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------

  logic [7:0][7:0]  bank_credit;
  logic [7:0]       bank_gnt_valid;
  logic [7:0][24:0] bank_gnt_data;

  // The testbench reads the class in bit 24 of the bank grant. A bank
  // without it gets no queue checks, and the probe's reader then fails.
  always @(negedge cgs_tb.bus.clk)
    if (cgs_tb.bench != null && $bits(cgs_tb.dut.u_bank0.gnt_data) == 25)
      cgs_tb.bench.sample_bank_pins(bank_credit, bank_gnt_valid, bank_gnt_data);

  // --------------------------------------------------------------------------
  // Lane probe
  // --------------------------------------------------------------------------

  function automatic bit probed(int bank, int lane);
    return probe_all || (probe_bank == bank && probe_lane == lane);
  endfunction

  // A claimed scrub waits from the cycle its claim is raised to the cycle a scrub is taken, and a pick
  // from the first cycle of an unbroken run in which a pick is possible to the cycle one is taken.
  function automatic void probe(int bank, int lane, bit running, bit claim, bit scrub_forced,
                                bit take_scrub, bit pick_possible, bit pick_forced, bit take_pick);
    longint now;
    int     wait_cycles;
    now = cgs_tb.bench.cycle;

    // Scrub claim, raised again in the cycle after a take when a period ends in it
    if (claim && (!claim_before[bank][lane] || scrub_before[bank][lane]))
      claim_from[bank][lane] = now;
    // Claims raised while the entries are initialised wait for the bank to run, so they go untimed
    if (!running)
      claim_from[bank][lane] = -1;
    if (claim && take_scrub) begin
      if (claim_from[bank][lane] < 0) begin
        claims_untimed++;
      end else begin
        claims_timed++;
        wait_cycles = int'(now - claim_from[bank][lane]);
        if (wait_cycles > scrub_wait_worst) begin
          scrub_wait_worst  = wait_cycles;
          scrub_worst_bank  = bank;
          scrub_worst_lane  = lane;
          scrub_worst_from  = claim_from[bank][lane];
          scrub_worst_taken = now;
        end
      end
      if (scrub_forced)
        scrubs_forced++;
    end
    claim_before[bank][lane] = claim;
    scrub_before[bank][lane] = take_scrub;

    // Pick
    if (!running || !pick_possible) begin
      pick_from[bank][lane] = -1;
    end else begin
      if (pick_from[bank][lane] < 0)
        pick_from[bank][lane] = now;
      if (take_pick) begin
        picks_timed++;
        wait_cycles = int'(now - pick_from[bank][lane]);
        if (wait_cycles > pick_wait_worst) begin
          pick_wait_worst  = wait_cycles;
          pick_worst_bank  = bank;
          pick_worst_lane  = lane;
          pick_worst_from  = pick_from[bank][lane];
          pick_worst_taken = now;
        end
        if (pick_forced)
          picks_forced++;
        pick_from[bank][lane] = -1;
      end
    end
  endfunction

  // Operation of the lane in this cycle, with the withholding count before it
  function automatic void lane_operation(int bank, int lane, bit take_event, bit head_waits, bit first_request,
                                         bit selected_first, logic [1:0] kind, int port, int slot, bit others_wait,
                                         int count, bit take_scrub, bit scrub_forced, bit take_pick,
                                         bit pick_forced, int allowance, bit first_free, bit credit_held);
    string what;
    if (cgs_tb.bench.cycle < trace_from || cgs_tb.bench.cycle > trace_until)
      return;
    if (head_waits)
      what = $sformatf("head %s waits for a first-grant entry", event_text(kind, port, slot));
    else if (take_event)
      what = $sformatf("rule %0d %s%s", first_request ? 1 : 4, event_text(kind, port, slot),
                       note_if(selected_first, " (first grant)"));
    else if (take_pick)
      what = pick_forced ? "forced pick" : "pick";
    else if (take_scrub)
      what = scrub_forced ? "forced scrub" : "scrub";
    else
      what = "nothing";
    $display("TRACE cycle %0d bank %0d lane %0d: %s, count %0d, allowance %0d%s%s%s", cgs_tb.bench.cycle, bank,
             lane, what, count, allowance, note_if(others_wait, ", others waiting"),
             note_if(!first_free, ", no first-grant entry"), note_if(!credit_held, ", no first-grant credit"));
  endfunction

  // --------------------------------------------------------------------------
  // Banks and lanes
  // --------------------------------------------------------------------------

  // Hierarchical names follow the RTL: bank instances u_bank0 to u_bank7 of
  // cgs_top, lanes g_lane[l].u_lane, and in each lane take_event, incoming
  // and the execute_* stage registers. The class bit of the bank grant
  // exists only on a 25-bit gnt_data, so it is read only there.
  `define CGS_TRACE_BANK(B)                                                                          \
    assign bank_credit[B]    = cgs_tb.dut.u_bank``B.ev_credit;                                        \
    assign bank_gnt_valid[B] = cgs_tb.dut.u_bank``B.gnt_valid;                                        \
    assign bank_gnt_data[B]  = cgs_tb.dut.u_bank``B.gnt_data;                                         \
    always @(negedge cgs_tb.bus.clk) begin                                                           \
      if (enabled && trace_bank == B) begin                                                          \
        for (int index = 0; index < INPUTS; index++) begin                                           \
          bank_event_t pin_event;                                                                    \
          pin_event = cgs_tb.dut.u_bank``B.ev_data[index * BANK_EVENT_WIDTH +: BANK_EVENT_WIDTH];    \
          if (cgs_tb.dut.u_bank``B.ev_valid[index] &&                                                \
              traced_demand(pin_event.kind, int'(pin_event.port), int'(pin_event.slot))) begin       \
            stage($sformatf("bank_pin ev%0d", index));                                               \
            pin_cycle  = cgs_tb.bench.cycle;                                                         \
            dispatched = 1'b0;                                                                       \
          end                                                                                        \
        end                                                                                          \
        if (cgs_tb.dut.u_bank``B.gnt_valid && int'(cgs_tb.dut.u_bank``B.gnt_data[2:0]) == local_port \
            && int'(cgs_tb.dut.u_bank``B.gnt_data[9:3]) == trace_slot) begin                        \
          stage($sformatf("bank_grant%s", grant_class(cgs_tb.dut.u_bank``B.gnt_data)));             \
          merged = 1'b1;                                                                             \
        end else if (cgs_tb.dut.u_bank``B.gnt_valid && !merged &&                                    \
                     cgs_tb.bench.cycle > execute_cycle + 1) begin                                   \
          stage($sformatf("ahead at the merge: bank grant%s port %0d slot %0d",                      \
                          grant_class(cgs_tb.dut.u_bank``B.gnt_data),                                \
                          int'(cgs_tb.dut.u_bank``B.gnt_data[2:0]),                                  \
                          int'(cgs_tb.dut.u_bank``B.gnt_data[9:3])));                                \
        end                                                                                          \
      end                                                                                            \
    end                                                                                              \
    for (genvar lane = 0; lane < 4; lane++) begin : g_bank``B                                        \
      always @(negedge cgs_tb.bus.clk) begin                                                         \
        if (probed(B, lane))                                                                         \
          probe(B, lane, cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.running,                           \
                cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.u_scrubber.claim,                           \
                cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.scrub_forced,                               \
                cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_scrub,                                 \
                cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.pick_possible,                              \
                cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.pick_forced,                                \
                cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_pick);                                 \
        if (probe_ops && probe_bank == B && probe_lane == lane)                                      \
          lane_operation(B, lane, cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_event,               \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.head_waits,                        \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.first_request,                     \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.selected_first,                    \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.kind,                     \
                         int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.port),               \
                         int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.slot),               \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.others_wait,                       \
                         int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.first_run),                   \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_scrub,                        \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.scrub_forced,                      \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_pick,                         \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.pick_forced,                       \
                         int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.wait_allowance),              \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.first_free,                        \
                         cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.first_credit_held);                \
        if (enabled && trace_bank == B && trace_lane == lane) begin                                  \
          if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_event &&                                 \
              traced_demand(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.kind,                  \
                            int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.port),            \
                            int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.slot))) begin     \
            stage("dispatched");                                                                     \
            dispatched = 1'b1;                                                                       \
          end else if (!dispatched && cgs_tb.bench.cycle > pin_cycle) begin                          \
            if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_event)                                 \
              stage($sformatf("ahead at dispatch: %s%s",                                             \
                              event_text(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.kind,     \
                                         int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.port), \
                                         int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.incoming.slot)), \
                              note_if(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.selected_first,       \
                                      " (first-grant demand)")));                                    \
            else if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_pick)                             \
              stage($sformatf("ahead at dispatch: pick%s",                                           \
                              note_if(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.pick_forced, " (forced)"))); \
            else if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.take_scrub)                            \
              stage($sformatf("ahead at dispatch: scrub%s",                                          \
                              note_if(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.scrub_forced, " (forced)"))); \
          end                                                                                        \
          if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.memory_valid &&                               \
              cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.memory_event &&                               \
              traced_demand(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.memory_kind,                    \
                            2 * lane + int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.memory_port),   \
                            int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.memory_slot)))             \
            stage("memory");                                                                         \
          if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_valid &&                              \
              cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_event &&                              \
              traced_demand(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_kind,                   \
                            2 * lane + int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_port),  \
                            int'(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_slot)))            \
          begin                                                                                      \
            stage(cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_grant ? "execute first grant"     \
                                                                         : "execute ordinary");     \
            if (cgs_tb.dut.u_bank``B.g_lane[lane].u_lane.execute_grant) begin                        \
              execute_cycle = cgs_tb.bench.cycle;                                                    \
              merged        = 1'b0;                                                                  \
            end                                                                                      \
          end                                                                                        \
        end                                                                                          \
      end                                                                                            \
    end

  // Class of a bank grant: bit 24 on a 25-bit gnt_data, none on 24 bits
  function automatic string grant_class(logic [31:0] data);
    if ($bits(cgs_tb.dut.u_bank0.gnt_data) > 24)
      return data[24] ? " first" : " picked";
    return "";
  endfunction

  // Queue and ready checks of the testbench, counted over the run
  final
    if (cgs_tb.bench != null && cgs_tb.bench.bank_pins) begin
      $display("TRACE probe ready: %0d input cycles checked, %0d with ev_ready low",
               cgs_tb.bench.ready_checked, cgs_tb.bench.ready_low);
      if (cgs_tb.bench.heads_timed >= 0)
        $display("TRACE probe heads: %0d events timed, worst lane head %0d cycles, worst entry %0d cycles, grant-lost event %0d cycles, bound %0d",
                 cgs_tb.bench.heads_timed, cgs_tb.bench.head_worst, cgs_tb.bench.entry_worst,
                 cgs_tb.bench.lost_head_wait, cgs_tb_pkg::HEAD_WAIT_BOUND);
    end

  final
    if (lanes_probed > 0) begin
      $display("TRACE probe scrub: %0d lanes, %0d claims timed, %0d untimed, %0d forced, worst wait %0d cycles at bank %0d lane %0d (claimed in cycle %0d, taken in %0d)",
               lanes_probed, claims_timed, claims_untimed, scrubs_forced, scrub_wait_worst,
               scrub_worst_bank, scrub_worst_lane, scrub_worst_from, scrub_worst_taken);
      $display("TRACE probe pick: %0d lanes, %0d picks timed, %0d forced, worst wait %0d cycles at bank %0d lane %0d (possible from cycle %0d, taken in %0d)",
               lanes_probed, picks_timed, picks_forced, pick_wait_worst,
               pick_worst_bank, pick_worst_lane, pick_worst_from, pick_worst_taken);
    end

  `CGS_TRACE_BANK(0)
  `CGS_TRACE_BANK(1)
  `CGS_TRACE_BANK(2)
  `CGS_TRACE_BANK(3)
  `CGS_TRACE_BANK(4)
  `CGS_TRACE_BANK(5)
  `CGS_TRACE_BANK(6)
  `CGS_TRACE_BANK(7)

  `undef CGS_TRACE_BANK

endmodule

`endif
