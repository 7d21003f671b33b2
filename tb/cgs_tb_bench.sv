// ============================================================================
// cgs_tb_bench.sv  Stimulus, scoreboard and tests of the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package cgs_tb_bench_pkg;

  import cgs_tb_pkg::*;

  // One reading of a slot's path pick: the refill order (variant), the
  // deficit-weighted round robin after the updates that it has matched or
  // skipped, and the paths of the skipped updates, whose grants are still
  // to come in the order of their updates
  class path_reading;

    int     variant;
    int     pointer;
    int     deficit [8];
    int     weight [8];
    int     skipped [$];
    longint skipped_since;
    bit     demand_seen;

    function new(int variant_value);
      variant       = variant_value;
      pointer       = 0;
      skipped_since = 0;
      demand_seen   = 1'b0;
      for (int path = 0; path < 8; path++) begin
        deficit[path] = 0;
        weight[path]  = 4;
      end
    endfunction

    function void load(path_reading other);
      variant       = other.variant;
      pointer       = other.pointer;
      skipped_since = other.skipped_since;
      demand_seen   = other.demand_seen;
      for (int path = 0; path < 8; path++) begin
        deficit[path] = other.deficit[path];
        weight[path]  = other.weight[path];
      end
      skipped = other.skipped;
    endfunction

    function path_reading copy();
      path_reading other;
      other = new(variant);
      other.load(this);
      return other;
    endfunction

    function bit same(path_reading other);
      if (variant != other.variant || pointer != other.pointer || demand_seen != other.demand_seen ||
          skipped.size() != other.skipped.size())
        return 1'b0;
      for (int path = 0; path < 8; path++)
        if (deficit[path] != other.deficit[path] || weight[path] != other.weight[path])
          return 1'b0;
      foreach (skipped[item])
        if (skipped[item] != other.skipped[item])
          return 1'b0;
      return 1'b1;
    endfunction

    // Path of the next update. Variant 0 refills the deficits before it
    // moves the weights towards their targets, variant 1 after.
    function int next_path(int target [8]);
      bit any;
      any = 1'b0;
      for (int path = 0; path < 8; path++)
        if (deficit[path] != 0)
          any = 1'b1;
      if (!any) begin
        for (int path = 0; path < 8; path++) begin
          if (variant == 0)
            deficit[path] = min_int(weight[path], 63);
          if (weight[path] < target[path])
            weight[path]++;
          else if (weight[path] > target[path])
            weight[path]--;
          if (variant == 1)
            deficit[path] = min_int(weight[path], 63);
        end
      end
      for (int step = 1; step <= 8; step++) begin
        int path;
        path = (pointer + step) % 8;
        if (deficit[path] != 0) begin
          deficit[path]--;
          pointer = path;
          return path;
        end
      end
      return -1;
    endfunction

    function void echo(int path, int weight_value);
      weight[path]  = weight_value;
      deficit[path] = min_int(deficit[path], weight_value);
    endfunction

  endclass

  // A demand or a grant of one slot, as the path check replays them: the
  // grant's path, its cycle, the last cycle that held its output and the
  // units that the slot still asks for after it
  typedef struct {
    bit     demand;
    int     path;
    longint cycle;
    longint stall;
    int     left;
  } path_step_t;

  class cgs_tb_bench;

    virtual cgs_tb_if bus;

    function new(virtual cgs_tb_if bus_handle);
      bus = bus_handle;
    endfunction

    // =======================================================================
    // Bench state
    // =======================================================================

    // Run control
    real         period_ns;
    string       test_name;
    int          seed;
    longint      cycle;
    longint      cycle_limit;
    int          error_count;
    bit          judge;
    bit          waiting_ready;
    bit          released;
    longint      reset_fall;
    longint      reset_release;
    bit [63:0]   random_state;

    // Stimulus queues
    logic [95:0] input_queue [8][$];
    return_t     return_queue [$];
    logic [7:0]  return_inputs;
    int          return_pointer;
    int          land_mode [64];
    int          land_delay;
    int          land_batch;
    int          unreturned [64][128];
    int          drop_next [64][128];
    bit          demand_pending [64][128];

    // Returns of the uniform load, each waiting for the input it was drawn for
    bit          return_spread;
    return_t     input_returns [8][$];

    // Grant output policy
    int          ready_percent [8];
    longint      ready_hold_until [8];
    longint      last_stall [8];

    // Slot and pool model
    int          requested [64][128];
    int          outstanding [64][128];
    longint      last_demand [64][128];
    longint      last_order_event [64][128];
    int          last_order_input [64][128];
    bit          last_order_echo [64][128];
    int          port_requested [64];
    int          port_outstanding [64];
    longint      total_requested;
    longint      total_outstanding;

    // Scrub walk: events taken by each lane since the reset, and the edge at
    // which each slot's last grant was taken
    longint      lane_events [32];
    longint      grant_edge [64][128];

    // Path pick model: the readings of each slot that its grants allow,
    // none until the slot is first used, and those of the last cycle in
    // which it had nothing requested, with its demands and grants since.
    // With path_search clear the readings follow the grants in order.
    bit          path_known [64][128];
    bit          path_search [64][128];
    path_reading path_readings [64][128][$];
    path_reading path_checkpoint [64][128][$];
    path_step_t  path_log [64][128][$];

    // Grant latency
    longint      latency_start [64][128];
    bit          latency_armed [64][128];
    int          latency_last [64][128];
    int          latency_max [8];
    longint      latency_count [8];
    int          latency_worst_port [8];
    int          latency_worst_slot [8];
    longint      latency_worst_start [8];

    // Demands to idle ports accepted in the workload's window. A demand
    // accepted in the same cycle as one that found its port idle is taken
    // as a peer, also to an idle port.
    bit          idle_peers;
    longint      idle_peer_cycle [64];
    bit          load_armed [64][128];
    int          load_input [64][128];
    longint      load_demands;
    longint      load_granted;
    int          load_worst;
    int          load_worst_port;
    int          load_worst_slot;
    int          load_worst_input;
    longint      load_worst_start;

    // Transfers of each output in its last 64 cycles, newest in bit 0, and
    // those that were the first grant of a measured demand, for the note on
    // a demand later than the bound
    bit [63:0]   output_busy [8];
    bit [63:0]   output_first [8];
    bit          output_first_now [8];

    // Output cycles of the grants of each lane that are not the first grant
    // of a measured demand, while the incast cases follow them, or with
    // picked_by_class those that the bank sent as picked grants. The class
    // of a slot's last grant is read at the bank's pins.
    bit          picked_log_on;
    bit          picked_by_class;
    int          picked_port;
    bit          grant_first [64][128];
    longint      picked_out [32][$];

    // Pins of the eight banks, set in every cycle by the trace build only.
    // The checks that read them are made only when bank_pins is set.
    bit          bank_pins;
    logic [7:0]  bank_credit [8];
    logic        bank_gnt_valid [8];
    logic [24:0] bank_gnt_data [8];

    // Output cycles of every grant of one slot of each bank, for the incast
    // to one slot
    int          one_slot_port [8];
    int          one_slot_slot [8];
    longint      one_slot_out [8][$];

    // Output checks
    int          expected_seq [8];
    longint      last_grant_time [8];
    longint      grants_per_output [8];
    longint      grants_per_port [64];
    longint      units_per_port [64];
    longint      grants_per_slot [64][128];
    int          path_count [64][128][8];

    // Slot and port round robin, followed while every picked slot is granted once
    bit          rotation_check;
    int          rotation_slot_pointer [64];
    int          rotation_port_pointer [32];

    // Acceptance of each input
    longint      input_first [8];
    longint      input_last [8];
    longint      input_gap;

    // Free entries of each input's queue in each bank, as the input counts
    // them, the bank of the event that each input sends in this cycle, and
    // the ready that the counts give for the next cycle
    int          input_credit [8][8];
    int          credit_sent [8];
    bit          ready_expected [8];
    longint      ready_checked;
    longint      ready_low;

    // Without the bank pins: acceptance cycles of the last four events of
    // each input to each bank, the latest first, and whether ev<i>_ready
    // must be high next cycle
    longint      input_recent [8][8][QUEUE_ENTRIES];
    bit          ready_required [8];

    // Queue entries freed in one bank, by input, while a test follows them
    int          freed_bank;
    longint      freed_at [8][$];

    // Counters
    longint      events_accepted;
    longint      events_per_input [8];
    longint      grants_received;
    longint      malformed_expected;
    longint      clipped_expected;
    longint      reclaimed_expected;

    // Measurement window
    bit          window_open;
    longint      window_start;
    longint      window_events;
    longint      window_grants;

    // Register contents and configuration in force in the banks
    int          cfg_credit_size;
    int          cfg_capacity;
    int          cfg_prescale;
    logic [31:0] cfg_weights;
    int          credit_size_before;
    longint      credit_size_changed;
    int          capacity_before;
    longint      capacity_changed;
    bit          capacity_settled [8];
    int          config_register [$];
    logic [31:0] config_value [$];
    longint      config_due [$];

    // Timer bounds: the tick interval running at a PRESCALE write has a free length
    longint      timer_low_ticks;
    longint      timer_low_switch;
    int          timer_low_prescale;
    longint      timer_high_ticks;
    longint      timer_high_cycle;
    int          timer_high_prescale;

    // AHB master
    ahb_request_t ahb_queue [$];
    bit           ahb_address_busy;
    bit           ahb_data_busy;
    ahb_request_t ahb_address_request;
    ahb_request_t ahb_data_request;
    bit           ahb_error_first;
    bit           ahb_pipelined;
    int           ahb_next_id;
    logic [31:0]  ahb_result_data [int];
    bit           ahb_result_error [int];
    bit           ahb_result_two_cycle [int];
    longint       ahb_result_cycle [int];
    longint       ahb_address_cycle [int];

    // Traffic generators
    int          traffic;
    bit          demand_enable;
    int          workload_units;
    int          random_percent;
    int          random_max_units;
    logic [63:0] random_ports;
    logic [7:0]  random_inputs;
    int          random_lost_percent;
    logic [63:0] busy_ports;
    logic [7:0]  busy_inputs;
    int          busy_pointer;
    int          starve_input;
    int          starve_port;
    int          starve_slot_next;
    int          starve_filler_slot;
    int          echo_ports [$];
    int          echo_pointer;
    int          echo_slot;

    // =======================================================================
    // Messages
    // =======================================================================

    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR: cycle %0d: %s", cycle, message);
      else if (error_count == 41)
        $display("ERROR: further errors not printed");
    endfunction

    function void note(string message);
      $display("NOTE: cycle %0d: %s", cycle, message);
    endfunction

    // =======================================================================
    // Random numbers
    // =======================================================================

    // Own generator so that every simulator draws the same stimulus
    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit random_chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // =======================================================================
    // Configuration
    // =======================================================================

    function int credit_size_effective(int value);
      return (value == 0) ? 1 : value;
    endfunction

    function int timeout_effective(int value);
      return (value < 2) ? 2 : value;
    endfunction

    function int prescale_effective(int value);
      return (value < 64) ? 64 : value;
    endfunction

    function int weight_effective(logic [31:0] weights, int path);
      int nibble;
      nibble = int'(weights[4 * path +: 4]);
      return (nibble == 0) ? 1 : nibble;
    endfunction

    // Largest credit size that a grant received now may carry
    function int credit_size_limit();
      int now_value;
      now_value = credit_size_effective(cfg_credit_size);
      if (cycle - credit_size_changed < 64)
        return max_int(now_value, credit_size_before);
      return now_value;
    endfunction

    // Largest used credit that the port may show when a grant arrives. Grants
    // reserved before a capacity change can arrive until the output has run
    // without a stall for 64 cycles.
    function int capacity_limit(int output_index);
      if (!capacity_settled[output_index])
        return max_int(cfg_capacity, capacity_before);
      return cfg_capacity;
    endfunction

    function longint timer_low();
      if (!released || cycle < timer_low_switch)
        return timer_low_ticks;
      return timer_low_ticks + 1 + (cycle - timer_low_switch) / timer_low_prescale;
    endfunction

    function longint timer_high();
      if (!released || cycle < timer_high_cycle)
        return timer_high_ticks;
      return timer_high_ticks + (cycle - timer_high_cycle) / timer_high_prescale;
    endfunction

    function void timer_restart(longint start);
      timer_low_ticks     = 0;
      timer_low_switch    = start + RESET_PRESCALE;
      timer_low_prescale  = RESET_PRESCALE;
      timer_high_ticks    = 0;
      timer_high_cycle    = start;
      timer_high_prescale = RESET_PRESCALE;
    endfunction

    // Latest: the interval running at the write ends at its own length, and
    // a later write before that tick only changes the length that follows.
    // Earliest: a tick at every write, then the new interval.
    function void timer_prescale(int value);
      longint high_now;
      if (cycle >= timer_low_switch) begin
        longint last_tick;
        last_tick = timer_low_switch + ((cycle - timer_low_switch) / timer_low_prescale) * timer_low_prescale;
        timer_low_ticks  = timer_low();
        timer_low_switch = last_tick + timer_low_prescale;
      end
      timer_low_prescale  = value;
      high_now            = timer_high();
      timer_high_cycle    = cycle;
      timer_high_ticks    = high_now + 1;
      timer_high_prescale = value;
    endfunction

    // Writes that the model follows, in force CONFIG_DELAY cycles later
    function void register_written(logic [31:0] address, logic [31:0] value);
      int index;
      index = int'(address[7:2]);
      if (index != 1 && index != 2 && index != 4 && index != 5)
        return;
      config_register.push_back(index);
      config_value.push_back(value);
      config_due.push_back(cycle + CONFIG_DELAY);
    endfunction

    function void mark_paths_unsettled();
      for (int port = 0; port < 64; port++)
        for (int slot = 0; slot < 128; slot++)
          if (requested[port][slot] != 0 || cycle - last_demand[port][slot] < 32 ||
              path_log[port][slot].size() != 0)
            path_known[port][slot] = 1'b0;
    endfunction

    function void apply_config();
      while (config_due.size() != 0 && config_due[0] <= cycle) begin
        int          index;
        logic [31:0] value;
        index = config_register.pop_front();
        value = config_value.pop_front();
        void'(config_due.pop_front());
        case (index)
          1: begin
            if (cycle - credit_size_changed < 64)
              credit_size_before = max_int(credit_size_before, credit_size_effective(cfg_credit_size));
            else
              credit_size_before = credit_size_effective(cfg_credit_size);
            cfg_credit_size     = int'(value[9:0]);
            credit_size_changed = cycle;
          end
          2: begin
            if (cycle - capacity_changed < 64)
              capacity_before = max_int(capacity_before, cfg_capacity);
            else
              capacity_before = cfg_capacity;
            cfg_capacity     = int'(value[15:0]);
            capacity_changed = cycle;
            for (int index = 0; index < 8; index++)
              capacity_settled[index] = 1'b0;
          end
          4: begin
            cfg_prescale = int'(value[15:0]);
            timer_prescale(prescale_effective(cfg_prescale));
          end
          5: begin
            cfg_weights = value;
            mark_paths_unsettled();
          end
          default: ;
        endcase
      end
    endfunction

    function logic [31:0] register_mask(logic [31:0] address);
      case (int'(address[7:2]))
        1:       return 32'h0000_03FF;
        2:       return 32'h0000_FFFF;
        3:       return 32'h0000_00FF;
        4:       return 32'h0000_FFFF;
        18:      return 32'h0000_0001;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    // =======================================================================
    // Model reset
    // =======================================================================

    function void clear_model();
      for (int port = 0; port < 64; port++) begin
        port_requested[port]   = 0;
        port_outstanding[port] = 0;
        grants_per_port[port]  = 0;
        units_per_port[port]   = 0;
        for (int slot = 0; slot < 128; slot++) begin
          requested[port][slot]        = 0;
          outstanding[port][slot]      = 0;
          last_demand[port][slot]      = -1000;
          last_order_event[port][slot] = -1000;
          last_order_input[port][slot] = 0;
          last_order_echo[port][slot]  = 1'b0;
          demand_pending[port][slot]   = 1'b0;
          drop_next[port][slot]        = 0;
          unreturned[port][slot]       = 0;
          latency_armed[port][slot]    = 1'b0;
          load_armed[port][slot]       = 1'b0;
          latency_start[port][slot]    = 0;
          latency_last[port][slot]     = -1;
          grant_edge[port][slot]       = -1;
          grants_per_slot[port][slot]  = 0;
          path_known[port][slot]       = 1'b1;
          path_search[port][slot]      = 1'b0;
          path_readings[port][slot].delete();
          path_checkpoint[port][slot].delete();
          path_log[port][slot].delete();
          for (int path = 0; path < 8; path++)
            path_count[port][slot][path] = 0;
        end
      end
      total_requested   = 0;
      total_outstanding = 0;
      for (int lane = 0; lane < 32; lane++)
        lane_events[lane] = 0;
      rotation_check    = 1'b0;
      for (int port = 0; port < 64; port++)
        rotation_slot_pointer[port] = 0;
      for (int lane = 0; lane < 32; lane++)
        rotation_port_pointer[lane] = 0;
      for (int index = 0; index < 8; index++) begin
        expected_seq[index]    = 0;
        last_grant_time[index] = 0;
        input_queue[index].delete();
        input_returns[index].delete();
      end
      return_queue.delete();
      for (int port = 0; port < 64; port++)
        idle_peer_cycle[port] = -1;
      for (int index = 0; index < 8; index++) begin
        for (int bank = 0; bank < 8; bank++) begin
          input_credit[index][bank] = QUEUE_ENTRIES;
          for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
            input_recent[index][bank][entry] = -QUEUE_RETURN;
        end
        credit_sent[index]    = -1;
        ready_expected[index] = 1'b1;
        ready_required[index] = 1'b0;
        freed_at[index].delete();
      end
      freed_bank = -1;
      malformed_expected = 0;
      clipped_expected   = 0;
      reclaimed_expected = 0;

      cfg_credit_size     = RESET_CREDIT_SIZE;
      cfg_capacity        = RESET_CAPACITY;
      cfg_prescale        = RESET_PRESCALE;
      cfg_weights         = RESET_WEIGHTS;
      credit_size_before  = RESET_CREDIT_SIZE;
      credit_size_changed = -1000;
      capacity_before     = RESET_CAPACITY;
      capacity_changed    = -1000;
      for (int index = 0; index < 8; index++)
        capacity_settled[index] = 1'b1;
      config_register.delete();
      config_value.delete();
      config_due.delete();
    endfunction

    function void init_bench();
      for (int bank = 0; bank < 8; bank++)
        one_slot_port[bank] = -1;
      picked_by_class  = 1'b0;
      picked_port      = -1;
      path_reorders    = 0;
      ready_checked    = 0;
      ready_low        = 0;
      heads_timed      = -1;
      head_worst       = 0;
      entry_worst      = 0;
      lost_head_wait   = -1;
      cycle            = 0;
      cycle_limit      = 20000;
      error_count      = 0;
      judge            = 1'b0;
      waiting_ready    = 1'b0;
      released         = 1'b0;
      reset_fall       = 0;
      reset_release    = 0;
      return_inputs    = 8'hFF;
      return_pointer   = 0;
      land_delay       = 0;
      return_spread    = 1'b0;
      idle_peers       = 1'b0;
      traffic          = TRAFFIC_NONE;
      demand_enable    = 1'b0;
      workload_units   = 48;
      random_percent   = 0;
      random_max_units = 64;
      random_ports     = '1;
      random_inputs    = '1;
      random_lost_percent = 0;
      busy_ports       = '0;
      busy_inputs      = '0;
      busy_pointer     = 0;
      starve_input     = 0;
      starve_port      = 0;
      starve_slot_next = 1;
      starve_filler_slot = FILLER_SLOT;
      echo_ports.delete();
      echo_pointer     = 0;
      echo_slot        = FILLER_SLOT;
      events_accepted  = 0;
      grants_received  = 0;
      window_open      = 1'b0;
      window_start     = 0;
      window_events    = 0;
      window_grants    = 0;
      ahb_address_busy = 1'b0;
      ahb_data_busy    = 1'b0;
      ahb_error_first  = 1'b0;
      ahb_pipelined    = 1'b0;
      ahb_next_id      = 1;
      timer_restart(0);
      land_batch       = 64;
      for (int index = 0; index < 8; index++) begin
        ready_percent[index]     = 100;
        ready_hold_until[index]  = 0;
        last_stall[index]        = -1000;
        latency_max[index]       = 0;
        latency_count[index]     = 0;
        grants_per_output[index] = 0;
        events_per_input[index]  = 0;
      end
      for (int port = 0; port < 64; port++)
        land_mode[port] = 1;
      clear_model();

      bus.rst_n      = 1'b0;
      bus.ev_valid   = '0;
      bus.gnt_ready  = '1;
      for (int index = 0; index < 8; index++)
        bus.ev_data[index] = '0;
      bus.ahb_hsel   = 1'b0;
      bus.ahb_haddr  = '0;
      bus.ahb_htrans = HTRANS_IDLE;
      bus.ahb_hwrite = 1'b0;
      bus.ahb_hsize  = HSIZE_WORD;
      bus.ahb_hburst = '0;
      bus.ahb_hprot  = 4'b0011;
      bus.ahb_hwdata = '0;
      bus.scan_en    = 1'b0;
      bus.scan_in    = '0;
    endfunction

    // =======================================================================
    // Path pick model
    // =======================================================================

    function void start_readings(int port, int slot);
      if (path_readings[port][slot].size() != 0)
        return;
      for (int variant = 0; variant < 2; variant++) begin
        path_reading reading;
        reading = new(variant);
        path_readings[port][slot].push_back(reading);
        path_checkpoint[port][slot].push_back(reading.copy());
      end
    endfunction

    function void take_checkpoint(int port, int slot);
      path_checkpoint[port][slot].delete();
      foreach (path_readings[port][slot][item]) begin
        path_readings[port][slot][item].demand_seen = 1'b0;
        path_checkpoint[port][slot].push_back(path_readings[port][slot][item].copy());
      end
      path_log[port][slot].delete();
      path_search[port][slot] = 1'b0;
    endfunction

    // An echo that reaches the path check finds nothing requested on its
    // slot, so no grant of the slot is in flight
    function void model_echo(int port, int slot, int path, int level);
      int weight;
      weight = weight_effective(cfg_weights, path);
      weight = (level == 3) ? 1 : max_int(1, weight >> level);
      if (!path_known[port][slot])
        return;
      start_readings(port, slot);
      foreach (path_readings[port][slot][item])
        path_readings[port][slot][item].echo(path, weight);
      take_checkpoint(port, slot);
    endfunction

    function void model_demand(int port, int slot);
      path_step_t step;
      if (!path_known[port][slot])
        return;
      start_readings(port, slot);
      step.demand = 1'b1;
      path_log[port][slot].push_back(step);
      if (path_search[port][slot])
        foreach (path_readings[port][slot][item])
          path_readings[port][slot][item].demand_seen = 1'b1;
    endfunction

    // Each grant takes its path from the round robin of its own update, but
    // a slot's first grant and its picked grants may leave in either order,
    // each class in the order of its updates. A grant is therefore either
    // the earliest skipped update of a reading or a later update, past
    // others that are then skipped. Skipping needs a demand to the slot
    // since the last skip, since only a demand forms a first grant, and the
    // skipped grants must leave within REORDER_WINDOW cycles, or before the
    // slot has nothing more requested.
    //
    // Following every order costs time, so the readings follow the grants in
    // order while they can. Only when no reading takes a grant in order are
    // the demands and grants since the checkpoint replayed in every order.
    //
    // A grant can pass at most the grants of the other class that wait in
    // the lane's queue, M and X included, and in the top's queue.
    localparam int REORDER_SKIPS  = 8;
    localparam int REORDER_WINDOW = 256;

    path_reading path_scratch = new(0);
    longint      path_reorders;

    function void add_reading(ref path_reading readings [$], input path_reading reading);
      foreach (readings[item])
        if (readings[item].same(reading)) begin
          if (reading.skipped_since > readings[item].skipped_since)
            readings[item].skipped_since = reading.skipped_since;
          return;
        end
      readings.push_back(reading);
    endfunction

    function void search_step(ref path_reading readings [$], input path_step_t step, input int target [8]);
      path_reading found [$];
      foreach (readings[item]) begin
        path_reading reading;
        longint      since;
        int          paths [REORDER_SKIPS + 1];
        int          skips [$];
        bit          earliest;
        int          ahead;
        reading = readings[item];
        since   = (step.stall > reading.skipped_since) ? step.stall : reading.skipped_since;
        if (reading.skipped.size() != 0 && step.cycle - since > REORDER_WINDOW)
          continue;

        // The earliest skipped update, or a later one
        earliest = reading.skipped.size() != 0 && reading.skipped[0] == step.path;
        ahead    = reading.demand_seen ? REORDER_SKIPS : 0;
        path_scratch.load(reading);
        for (int skip = 0; skip <= ahead; skip++) begin
          paths[skip] = path_scratch.next_path(target);
          if (paths[skip] == step.path)
            skips.push_back(skip);
        end

        // Each match but the last on a copy, the last on the reading itself
        if (earliest) begin
          path_reading match;
          match = (skips.size() == 0) ? reading : reading.copy();
          void'(match.skipped.pop_front());
          add_reading(found, match);
        end
        foreach (skips[number]) begin
          path_reading match;
          match = (number == skips.size() - 1) ? reading : reading.copy();
          for (int skip = 0; skip <= skips[number]; skip++)
            void'(match.next_path(target));
          if (skips[number] != 0) begin
            if (match.skipped.size() == 0)
              match.skipped_since = step.cycle;
            match.demand_seen = 1'b0;
            for (int skip = 0; skip < skips[number]; skip++)
              match.skipped.push_back(paths[skip]);
          end
          add_reading(found, match);
        end
      end

      // Nothing requested, so no skipped grant can still come
      if (step.left == 0)
        for (int item = found.size() - 1; item >= 0; item--)
          if (found[item].skipped.size() != 0)
            found.delete(item);
      readings = found;
    endfunction

    function void check_path(int port, int slot, int path, int output_index);
      path_step_t step;
      int         target [8];
      if (!path_known[port][slot])
        return;
      start_readings(port, slot);
      for (int index = 0; index < 8; index++)
        target[index] = int'(cfg_weights[4 * index +: 4]) == 0 ? 1 : int'(cfg_weights[4 * index +: 4]);
      step.demand = 1'b0;
      step.path   = path;
      step.cycle  = cycle;
      step.stall  = last_stall[output_index];
      step.left   = requested[port][slot];

      if (!path_search[port][slot]) begin
        bit hits [$];
        int kept;
        kept = 0;
        foreach (path_readings[port][slot][item]) begin
          hits.push_back(path_readings[port][slot][item].next_path(target) == path);
          kept += hits[item];
        end
        for (int item = hits.size() - 1; item >= 0 && kept != hits.size(); item--)
          if (!hits[item])
            path_readings[port][slot].delete(item);
        if (kept == 0) begin
          path_search[port][slot] = 1'b1;
          foreach (path_checkpoint[port][slot][item])
            path_readings[port][slot].push_back(path_checkpoint[port][slot][item].copy());
          foreach (path_log[port][slot][item]) begin
            if (path_log[port][slot][item].demand)
              foreach (path_readings[port][slot][reading])
                path_readings[port][slot][reading].demand_seen = 1'b1;
            else
              search_step(path_readings[port][slot], path_log[port][slot][item], target);
          end
          search_step(path_readings[port][slot], step, target);
          path_reorders++;
        end
      end else begin
        search_step(path_readings[port][slot], step, target);
      end

      if (path_readings[port][slot].size() == 0) begin
        fail($sformatf("port %0d slot %0d granted on path %0d, deficit-weighted round robin gives another",
                       port, slot, path));
        path_known[port][slot] = 1'b0;
        return;
      end
      if (requested[port][slot] == 0)
        take_checkpoint(port, slot);
      else
        path_log[port][slot].push_back(step);
    endfunction

    // Order of events to one slot is free only across inputs
    function void note_order(int input_index, int port, int slot, bit echo);
      if (cycle - last_order_event[port][slot] < 32 &&
          last_order_input[port][slot] != input_index &&
          (echo || last_order_echo[port][slot]))
        path_known[port][slot] = 1'b0;
      last_order_event[port][slot] = cycle;
      last_order_input[port][slot] = input_index;
      last_order_echo[port][slot]  = echo;
    endfunction

    // =======================================================================
    // Round robin model
    // =======================================================================

    function bit port_has_ready(int port);
      for (int slot = 0; slot < 128; slot++)
        if (requested[port][slot] != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // Called before the grant is taken off the model, so the model still
    // holds the ready slots that the pick saw
    function void check_rotation(int port, int slot);
      int lane;
      int first_port;
      int expected_port;
      int expected_slot;
      lane          = port / 2;
      first_port    = 2 * lane;
      expected_port = -1;
      for (int step = 1; step <= 2; step++) begin
        int local_port;
        local_port = (rotation_port_pointer[lane] + step) % 2;
        if (expected_port < 0 && port_has_ready(first_port + local_port))
          expected_port = first_port + local_port;
      end
      if (expected_port != port)
        fail($sformatf("lane of ports %0d and %0d picked port %0d, round robin gives port %0d",
                       first_port, first_port + 1, port, expected_port));
      expected_slot = -1;
      for (int step = 1; step <= 128; step++) begin
        int candidate;
        candidate = (rotation_slot_pointer[port] + step) % 128;
        if (expected_slot < 0 && requested[port][candidate] != 0)
          expected_slot = candidate;
      end
      if (expected_slot != slot)
        fail($sformatf("port %0d picked slot %0d after slot %0d, round robin gives slot %0d", port, slot,
                       rotation_slot_pointer[port], expected_slot));
      rotation_port_pointer[lane] = port % 2;
      rotation_slot_pointer[port] = slot;
    endfunction

    // =======================================================================
    // Scoreboard
    // =======================================================================

    function void accept_event(int input_index, logic [95:0] word);
      int kind;
      int port;
      int slot;
      int path;
      int level;
      int units;
      int room;
      int taken;
      kind  = int'(word[1:0]);
      port  = int'(word[7:2]);
      slot  = int'(word[14:8]);
      path  = int'(word[17:15]);
      level = int'(word[19:18]);
      units = int'(word[35:20]);
      events_accepted++;
      events_per_input[input_index]++;
      if (window_open)
        window_events++;
      if (word[95:36] != '0) begin
        malformed_expected++;
        return;
      end
      lane_events[port / 2]++;
      case (kind)
        KIND_DEMAND: begin
          bit idle;
          demand_pending[port][slot] = 1'b0;
          model_demand(port, slot);
          note_order(input_index, port, slot, 1'b0);
          idle = (port_requested[port] == 0) &&
                 (port_outstanding[port] + credit_size_effective(cfg_credit_size) <= cfg_capacity);
          if (idle_peers) begin
            if (idle_peer_cycle[port] == cycle)
              idle = 1'b1;
            else if (idle)
              idle_peer_cycle[port] = cycle;
          end
          room  = SLOT_LIMIT_UNITS - requested[port][slot] - outstanding[port][slot];
          taken = units;
          if (taken > room) begin
            taken = room;
            clipped_expected++;
          end
          requested[port][slot] += taken;
          port_requested[port]  += taken;
          total_requested       += taken;
          last_demand[port][slot] = cycle;
          if (idle && taken > 0 && !latency_armed[port][slot]) begin
            latency_armed[port][slot] = 1'b1;
            latency_start[port][slot] = cycle;
            if (window_open && idle_peers) begin
              load_armed[port][slot] = 1'b1;
              load_input[port][slot] = input_index;
              load_demands++;
            end
          end
        end
        KIND_LANDED: begin
          taken = min_int(units, outstanding[port][slot]);
          outstanding[port][slot] -= taken;
          port_outstanding[port]  -= taken;
          total_outstanding       -= taken;
        end
        KIND_LOST: begin
          taken = min_int(units, outstanding[port][slot]);
          note_order(input_index, port, slot, 1'b0);
          outstanding[port][slot] -= taken;
          port_outstanding[port]  -= taken;
          total_outstanding       -= taken;
          requested[port][slot]   += taken;
          port_requested[port]    += taken;
          total_requested         += taken;
          last_demand[port][slot]  = cycle;
        end
        default: begin
          note_order(input_index, port, slot, 1'b1);
          if (requested[port][slot] != 0)
            path_known[port][slot] = 1'b0;
          model_echo(port, slot, path, level);
        end
      endcase
    endfunction

    function void receive_grant(int output_index, logic [63:0] word);
      int     port;
      int     slot;
      int     path;
      int     units;
      longint stamp;
      int     sequence_number;
      int     limit;
      port            = int'(word[5:0]);
      slot            = int'(word[12:6]);
      path            = int'(word[15:13]);
      units           = int'(word[25:16]);
      stamp           = longint'(word[57:26]);
      sequence_number = int'(word[63:58]);
      grants_received++;
      grants_per_output[output_index]++;
      if (window_open)
        window_grants++;

      // Output, order and size
      if (port / 8 != output_index)
        fail($sformatf("grant for port %0d left on output %0d", port, output_index));
      if (sequence_number != expected_seq[output_index])
        fail($sformatf("output %0d seq %0d, expected %0d", output_index, sequence_number,
                       expected_seq[output_index]));
      expected_seq[output_index] = (sequence_number + 1) % 64;
      if (units == 0)
        fail($sformatf("output %0d grant of 0 units", output_index));
      limit = credit_size_limit();
      if (units > limit)
        fail($sformatf("port %0d slot %0d granted %0d units, credit size %0d", port, slot, units, limit));
      if (units > requested[port][slot])
        fail($sformatf("port %0d slot %0d granted %0d units with %0d requested", port, slot, units,
                       requested[port][slot]));
      else if (units < credit_size_effective(cfg_credit_size) && cycle - credit_size_changed >= 64 &&
               cycle - last_demand[port][slot] >= 64 && cycle - last_stall[output_index] >= 64 &&
               units != requested[port][slot])
        fail($sformatf("port %0d slot %0d granted %0d units with %0d requested and credit size %0d",
                       port, slot, units, requested[port][slot], credit_size_effective(cfg_credit_size)));

      // Round robin
      if (rotation_check)
        check_rotation(port, slot);

      // Slot and pool
      units = min_int(units, requested[port][slot]);
      requested[port][slot]   -= units;
      port_requested[port]    -= units;
      total_requested         -= units;
      outstanding[port][slot] += units;
      port_outstanding[port]  += units;
      total_outstanding       += units;
      grants_per_port[port]++;
      grants_per_slot[port][slot]++;
      grant_edge[port][slot] = cycle + 1;
      units_per_port[port] += units;
      path_count[port][slot][path]++;
      if (port_outstanding[port] > capacity_limit(output_index))
        fail($sformatf("port %0d holds %0d units of credit, capacity %0d", port,
                       port_outstanding[port], capacity_limit(output_index)));

      // Path
      check_path(port, slot, path, output_index);

      // Time stamp
      if (stamp > timer_high() + 1)
        fail($sformatf("output %0d grant time %0d ahead of the timer (%0d)", output_index, stamp, timer_high()));
      if (cycle - last_stall[output_index] > 40 && stamp + 2 < timer_low())
        fail($sformatf("output %0d grant time %0d behind the timer (%0d)", output_index, stamp, timer_low()));
      if (stamp < last_grant_time[output_index])
        fail($sformatf("output %0d grant time %0d before the previous %0d", output_index, stamp,
                       last_grant_time[output_index]));
      last_grant_time[output_index] = stamp;

      if (picked_log_on && (picked_port >= 0      ? port == picked_port :
                            picked_by_class       ? !grant_first[port][slot] :
                                                    !latency_armed[port][slot]))
        picked_out[port / 2].push_back(cycle);
      if (picked_log_on && port == one_slot_port[output_index] && slot == one_slot_slot[output_index])
        one_slot_out[output_index].push_back(cycle);

      // Latency of a demand to an idle port
      output_first_now[output_index] = latency_armed[port][slot];
      if (latency_armed[port][slot]) begin
        int latency;
        latency = int'(cycle - latency_start[port][slot]);
        latency_armed[port][slot] = 1'b0;
        latency_last[port][slot]  = latency;
        latency_count[output_index]++;
        if (latency > latency_max[output_index]) begin
          latency_max[output_index]          = latency;
          latency_worst_port[output_index]  = port;
          latency_worst_slot[output_index]  = slot;
          latency_worst_start[output_index] = latency_start[port][slot];
        end
        if (load_armed[port][slot]) begin
          load_armed[port][slot] = 1'b0;
          load_granted++;
          if (latency > load_worst) begin
            load_worst       = latency;
            load_worst_port  = port;
            load_worst_slot  = slot;
            load_worst_input = load_input[port][slot];
            load_worst_start = latency_start[port][slot];
          end
          if (latency > LATENCY_BOUND && latency - LATENCY_LONE <= 64) begin
            bit [63:0] window;
            window = (64'd1 << (latency - LATENCY_LONE)) - 64'd1;
            note($sformatf("over the bound: demand to idle port %0d slot %0d on input %0d accepted at cycle %0d got its first grant after %0d cycles; output %0d carried %0d grants in the %0d cycles before it, %0d of them the first grant of a measured demand",
                           port, slot, load_input[port][slot], latency_start[port][slot], latency, output_index,
                           $countones(output_busy[output_index] & window), latency - LATENCY_LONE,
                           $countones(output_first[output_index] & window)));
          end
        end
      end

      // Credit return
      if (land_mode[port] == 1) begin
        if (drop_next[port][slot] > 0) begin
          drop_next[port][slot]--;
        end else if (random_lost_percent > 0 && random_chance(random_lost_percent)) begin
          int lost;
          lost = random_range(1, units);
          push_return(KIND_LOST, port, slot, path, lost);
          if (units > lost)
            push_return(KIND_LANDED, port, slot, path, units - lost);
        end else begin
          push_return(KIND_LANDED, port, slot, path, units);
        end
      end else if (land_mode[port] == 2) begin
        unreturned[port][slot] += units;
        if (unreturned[port][slot] >= land_batch) begin
          push_return(KIND_LANDED, port, slot, path, unreturned[port][slot]);
          unreturned[port][slot] = 0;
        end
      end
    endfunction

    function void push_return(int kind, int port, int slot, int path, int units);
      return_t item;
      item.kind  = kind;
      item.port  = port;
      item.slot  = slot;
      item.path  = path;
      item.units = units;
      item.due   = cycle + land_delay;
      if (return_spread) begin
        int index;
        int position;
        item.due = cycle + random_range(RETURN_DELAY_MIN, RETURN_DELAY_MAX);
        index    = random_range(0, 7);
        position = input_returns[index].size();
        while (position > 0 && input_returns[index][position - 1].due > item.due)
          position--;
        input_returns[index].insert(position, item);
        return;
      end
      return_queue.push_back(item);
    endfunction

    function int returns_waiting();
      int count;
      count = return_queue.size();
      for (int index = 0; index < 8; index++)
        count += input_returns[index].size();
      return count;
    endfunction

    // Scrub reclaim seen through RECLAIMED
    function void model_reclaim(int port, int slot);
      port_outstanding[port]  -= outstanding[port][slot];
      total_outstanding       -= outstanding[port][slot];
      outstanding[port][slot]  = 0;
      reclaimed_expected++;
    endfunction

    // =======================================================================
    // Traffic generators
    // =======================================================================

    function logic [95:0] demand_word(int port, int slot, int units);
      return event_word(KIND_DEMAND, port, slot, 0, 0, units);
    endfunction

    function void send(int input_index, logic [95:0] word);
      if (word[1:0] == KIND_DEMAND[1:0] && word[95:36] == '0)
        demand_pending[int'(word[7:2])][int'(word[14:8])] = 1'b1;
      input_queue[input_index].push_back(word);
    endfunction

    // A slot with nothing requested or pending has no grant in flight. Slots
    // from FILLER_SLOT up only take returns that find nothing outstanding.
    function int free_slot(int port, int units);
      for (int attempt = 0; attempt < 16; attempt++) begin
        int slot;
        slot = random_range(0, FILLER_SLOT - 1);
        if (requested[port][slot] == 0 && !demand_pending[port][slot] &&
            outstanding[port][slot] + units <= SLOT_LIMIT_UNITS - 64)
          return slot;
      end
      return -1;
    endfunction

    function void distribute_returns();
      for (int step = 0; step < 8; step++) begin
        int index;
        index = (return_pointer + step) % 8;
        if (return_queue.size() == 0 || return_queue[0].due > cycle)
          break;
        if (return_inputs[index] && input_queue[index].size() == 0) begin
          return_t item;
          item = return_queue.pop_front();
          input_queue[index].push_back(event_word(item.kind, item.port, item.slot, item.path, 0,
                                                  item.units));
        end
      end
      return_pointer = (return_pointer + 1) % 8;
    endfunction

    // An input offers its due returns in due order, else a demand
    function void generate_workload();
      for (int index = 0; index < 8; index++) begin
        if (input_queue[index].size() != 0)
          continue;
        if (input_returns[index].size() != 0 && input_returns[index][0].due <= cycle) begin
          return_t item;
          item = input_returns[index].pop_front();
          input_queue[index].push_back(event_word(item.kind, item.port, item.slot, item.path, 0,
                                                  item.units));
        end else if (demand_enable) begin
          int port;
          int slot;
          port = random_range(0, 63);
          slot = free_slot(port, workload_units);
          if (slot >= 0)
            send(index, demand_word(port, slot, workload_units));
        end
      end
    endfunction

    function int random_port();
      for (int attempt = 0; attempt < 64; attempt++) begin
        int port;
        port = random_range(0, 63);
        if (random_ports[port])
          return port;
      end
      return -1;
    endfunction

    function void generate_random();
      for (int index = 0; index < 8; index++) begin
        int port;
        int slot;
        if (!random_inputs[index] || input_queue[index].size() != 0 || !random_chance(random_percent))
          continue;
        port = random_port();
        if (port < 0)
          continue;
        if (demand_enable && random_chance(60)) begin
          int units;
          units = random_range(1, random_max_units);
          slot  = free_slot(port, units);
          if (slot >= 0)
            send(index, demand_word(port, slot, units));
        end else if (random_chance(10)) begin
          // Reserved bits set
          logic [95:0] word;
          word = demand_word(port, random_range(0, 127), random_range(1, 16));
          word[36 + random_range(0, 59)] = 1'b1;
          send(index, word);
        end else begin
          // Return to a slot with nothing outstanding is ignored
          slot = random_range(FILLER_SLOT, 127);
          send(index, event_word(KIND_LANDED, port, slot, 0, 0, random_range(1, 64)));
        end
      end
    endfunction

    // Background grants on the busy ports, returned as they arrive
    function void generate_busy();
      for (int index = 0; index < 8; index++) begin
        if (!busy_inputs[index] || input_queue[index].size() != 0)
          continue;
        for (int step = 0; step < 128; step++) begin
          int port;
          int slot;
          int units;
          busy_pointer = (busy_pointer + 1) % 128;
          port = busy_pointer / 2;
          slot = busy_pointer % 2;
          if (!busy_ports[port] || demand_pending[port][slot] || requested[port][slot] >= 64)
            continue;
          units = min_int(160, SLOT_LIMIT_UNITS - 200 - requested[port][slot] - outstanding[port][slot]);
          if (units < 32)
            continue;
          send(index, demand_word(port, slot, units));
          break;
        end
      end
    endfunction

    // One event per cycle to one port: returns first, then one-unit demands
    // to idle slots, else a return to a slot with nothing outstanding
    function void generate_starve();
      int slot;
      if (input_queue[starve_input].size() != 0)
        return;
      if (return_queue.size() != 0) begin
        return_t item;
        item = return_queue.pop_front();
        input_queue[starve_input].push_back(event_word(item.kind, item.port, item.slot, item.path, 0,
                                                       item.units));
        return;
      end
      for (int step = 0; step < 4; step++) begin
        slot = starve_slot_next;
        starve_slot_next = (starve_slot_next % 4) + 1;
        if (requested[starve_port][slot] == 0 && outstanding[starve_port][slot] == 0 &&
            !demand_pending[starve_port][slot]) begin
          send(starve_input, demand_word(starve_port, slot, 1));
          return;
        end
      end
      input_queue[starve_input].push_back(event_word(KIND_LANDED, starve_port, starve_filler_slot, 0, 0, 1));
    endfunction

    // An echo of level 0 on input 6 in even cycles and on input 7 in odd
    // ones when the input has nothing to send, to the echo ports in turn
    function void generate_echoes();
      for (int index = 6; index < 8; index++)
        if (echo_ports.size() != 0 && input_queue[index].size() == 0 && (cycle + index) % 2 == 0) begin
          echo_pointer = (echo_pointer + 1) % echo_ports.size();
          input_queue[index].push_back(event_word(KIND_ECHO, echo_ports[echo_pointer], echo_slot, int'(cycle % 8), 0, 0));
        end
    endfunction

    // =======================================================================
    // AHB master
    // =======================================================================

    function int ahb_issue(bit sel, bit write, logic [31:0] address, logic [31:0] data,
                                     logic [2:0] size, logic [1:0] trans);
      ahb_request_t request;
      request.sel   = sel;
      request.write = write;
      request.addr  = address;
      request.wdata = data;
      request.size  = size;
      request.trans = trans;
      request.id    = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    function void ahb_reset_master();
      ahb_queue.delete();
      ahb_address_busy = 1'b0;
      ahb_data_busy    = 1'b0;
      ahb_error_first  = 1'b0;
    endfunction

    function void ahb_drive();
      if (!ahb_address_busy && ahb_queue.size() != 0 && (ahb_pipelined || !ahb_data_busy)) begin
        ahb_address_request = ahb_queue.pop_front();
        ahb_address_busy    = 1'b1;
      end
      if (ahb_address_busy) begin
        bus.ahb_hsel   = ahb_address_request.sel;
        bus.ahb_haddr  = ahb_address_request.addr;
        bus.ahb_htrans = ahb_address_request.trans;
        bus.ahb_hwrite = ahb_address_request.write;
        bus.ahb_hsize  = ahb_address_request.size;
        bus.ahb_hburst = (ahb_address_request.trans == HTRANS_SEQ) ? 3'd1 : 3'd0;
      end else begin
        bus.ahb_hsel   = 1'b0;
        bus.ahb_haddr  = '0;
        bus.ahb_htrans = HTRANS_IDLE;
        bus.ahb_hwrite = 1'b0;
        bus.ahb_hsize  = HSIZE_WORD;
        bus.ahb_hburst = '0;
      end
      bus.ahb_hwdata = ahb_data_busy ? ahb_data_request.wdata : '0;
    endfunction

    // Address phase sampled in the slave's reset view, at F+2 to R
    function bit sampled_in_view(longint at);
      return at >= reset_fall + RESET_VIEW && (!released || at <= reset_release);
    endfunction

    function void ahb_complete();
      int          id;
      bit          performed;
      id = ahb_data_request.id;
      ahb_result_data[id]      = bus.ahb_hrdata;
      ahb_result_error[id]     = (bus.ahb_hresp === 1'b1);
      ahb_result_two_cycle[id] = ahb_error_first;
      ahb_result_cycle[id]     = cycle;
      performed = ahb_data_request.sel && ahb_data_request.trans[1] && ahb_data_request.size == HSIZE_WORD;
      if (ahb_data_request.sel && ahb_data_request.trans[1] && sampled_in_view(ahb_address_cycle[id])) begin
        if (bus.ahb_hresp !== 1'b1 || !ahb_error_first)
          fail($sformatf("AHB %s of 0x%08h sampled in the reset view at edge F+%0d completed without the two-cycle ERROR response",
                         ahb_data_request.write ? "write" : "read", ahb_data_request.addr,
                         ahb_address_cycle[id] - reset_fall));
        return;
      end
      // A data phase that ends in the slave's reset view has no effect
      if (!released || cycle <= reset_release + 1)
        return;
      if (bus.ahb_hresp === 1'b1 && performed)
        fail($sformatf("AHB word transfer to 0x%08h answered ERROR", ahb_data_request.addr));
      if (performed && ahb_data_request.write && bus.ahb_hresp === 1'b0)
        register_written(ahb_data_request.addr, ahb_data_request.wdata);
    endfunction

    function void ahb_sample();
      if (bus.ahb_hreadyout === 1'b1) begin
        if (ahb_data_busy)
          ahb_complete();
        ahb_data_busy = 1'b0;
        if (ahb_address_busy) begin
          ahb_data_request = ahb_address_request;
          ahb_address_cycle[ahb_address_request.id] = cycle;
          ahb_data_busy    = 1'b1;
          ahb_address_busy = 1'b0;
          ahb_error_first  = 1'b0;
        end
      end else if (bus.ahb_hreadyout === 1'b0) begin
        if (ahb_data_busy && bus.ahb_hresp === 1'b1)
          ahb_error_first = 1'b1;
      end
    endfunction

    // =======================================================================
    // Cycle engine
    // =======================================================================

    // Inputs change a quarter period after the edge and outputs are read a
    // quarter period before the next, so no delta-cycle order matters
    function void drive_inputs();
      distribute_returns();
      case (traffic)
        TRAFFIC_WORKLOAD: generate_workload();
        TRAFFIC_RANDOM:   generate_random();
        TRAFFIC_BUSY:     generate_busy();
        TRAFFIC_STARVE:   generate_starve();
        TRAFFIC_ECHO:     generate_echoes();
        default: ;
      endcase
      for (int index = 0; index < 8; index++) begin
        bus.ev_valid[index] = (input_queue[index].size() != 0);
        bus.ev_data[index]  = bus.ev_valid[index] ? input_queue[index][0] : '0;
        if (cycle < ready_hold_until[index])
          bus.gnt_ready[index] = 1'b0;
        else if (ready_percent[index] >= 100)
          bus.gnt_ready[index] = 1'b1;
        else
          bus.gnt_ready[index] = random_chance(ready_percent[index]);
      end
      ahb_drive();
    endfunction

    function void check_reset_state();
      for (int index = 0; index < 8; index++) begin
        if (bus.ev_ready[index] !== 1'b0)
          fail($sformatf("ev%0d_ready is %b while the block is in reset or initialising", index,
                         bus.ev_ready[index]));
        if (bus.gnt_valid[index] !== 1'b0)
          fail($sformatf("gnt%0d_valid is %b while the block is in reset or initialising", index,
                         bus.gnt_valid[index]));
      end
      // Outside a refused transfer's response the slave answers OKAY at once
      if ((!released || cycle <= reset_release + 1) && !ahb_data_busy && bus.ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b with no transfer while the slave sees the reset (rst_n low from edge %0d)",
                       bus.ahb_hreadyout, reset_fall));
      if ((!released || cycle <= reset_release + 1) && !ahb_data_busy && bus.ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b with no transfer while the slave sees the reset (rst_n low from edge %0d)",
                       bus.ahb_hresp, reset_fall));
    endfunction

    function void check_known();
      if ($isunknown(bus.ev_ready) || $isunknown(bus.gnt_valid) || $isunknown(bus.ahb_hreadyout) ||
          $isunknown(bus.ahb_hresp))
        fail($sformatf("control output unknown: ev_ready %b gnt_valid %b hreadyout %b hresp %b",
                       bus.ev_ready, bus.gnt_valid, bus.ahb_hreadyout, bus.ahb_hresp));
    endfunction

    function void sample_outputs();
      if (!judge && cycle >= reset_fall + RESET_ACTS) begin
        judge         = 1'b1;
        waiting_ready = 1'b1;
        clear_model();
      end

      // No event is taken from the edge that applies the internal reset
      if (!judge && cycle >= reset_fall + RESET_APPLIED && bus.ev_ready !== 8'h00)
        fail($sformatf("ev_ready is %b (ev_valid %b) at edge F+%0d, with the internal reset applied",
                       bus.ev_ready, bus.ev_valid, cycle - reset_fall));

      // Reset and initialisation: all eight ev<i>_ready rise together in the
      // cycle that ends at edge R+135
      if (judge && waiting_ready) begin
        if (released && cycle - reset_release == READY_EDGE && bus.ev_ready !== 8'hFF)
          fail($sformatf("ev_ready is %b in the cycle that ends at edge R+%0d, expected all eight high",
                         bus.ev_ready, READY_EDGE));
        if (released && bus.ev_ready === 8'hFF) begin
          waiting_ready = 1'b0;
          if (cycle - reset_release != READY_EDGE)
            fail($sformatf("ev_ready is all high from the cycle that ends at edge R+%0d, expected R+%0d",
                           cycle - reset_release, READY_EDGE));
        end else begin
          check_reset_state();
        end
      end
      if (judge)
        check_known();
      bound_input_credits();
      if (bank_pins) begin
        follow_input_credits();
        for (int bank = 0; bank < 8; bank++)
          if (bank_gnt_valid[bank] === 1'b1)
            grant_first[8 * bank + int'(bank_gnt_data[bank][2:0])][bank_gnt_data[bank][9:3]] =
              bank_gnt_data[bank][24];
      end

      apply_config();
      for (int index = 0; index < 8; index++)
        if (!capacity_settled[index] && cycle - capacity_changed >= 64 && cycle - last_stall[index] >= 64)
          capacity_settled[index] = 1'b1;

      // Transfers at the coming edge
      for (int index = 0; index < 8; index++) begin
        if (bus.ev_valid[index] && bus.ev_ready[index] === 1'b1) begin
          logic [95:0] word;
          word = input_queue[index].pop_front();
          if (judge)
            accept_event(index, word);
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (bus.gnt_valid[index] === 1'b1) begin
          if (bus.gnt_ready[index]) begin
            if (judge)
              receive_grant(index, bus.gnt_data[index]);
          end else begin
            last_stall[index] = cycle;
          end
        end
        output_busy[index]  = {output_busy[index][62:0], bus.gnt_valid[index] === 1'b1 && bus.gnt_ready[index] === 1'b1};
        output_first[index] = {output_first[index][62:0], output_busy[index][0] && output_first_now[index]};
        output_first_now[index] = 1'b0;
      end
      // The master follows the bus through a reset, as one that is not reset would
      ahb_sample();
    endfunction

    // The trace build hands over the banks' pins in every cycle, before the
    // outputs are sampled
    function void sample_bank_pins(logic [7:0][7:0] credit, logic [7:0] gnt_valid, logic [7:0][24:0] gnt_data);
      bank_pins = 1'b1;
      for (int bank = 0; bank < 8; bank++) begin
        bank_credit[bank]    = credit[bank];
        bank_gnt_valid[bank] = gnt_valid[bank];
        bank_gnt_data[bank]  = gnt_data[bank];
      end
    endfunction

    // Credits of every event input, counted as the input counts them from
    // the entries that the banks free on their ev_credit pins. Once the
    // block is ready, ev<i>_ready must be high exactly when each count,
    // less one for the bank of the event accepted in the cycle before, is
    // at least one. A malformed event counts against its bank there and is
    // not sent.
    function void follow_input_credits();
      bit check;
      check = judge && released && !waiting_ready;
      for (int index = 0; index < 8; index++) begin
        logic [95:0] word;
        bit          accepted;
        bit          room;
        int          bank;
        if (check) begin
          ready_checked++;
          if (bus.ev_ready[index] !== 1'b1)
            ready_low++;
        end
        if (check && bus.ev_ready[index] !== ready_expected[index]) begin
          string counts;
          counts = "";
          for (int other = 0; other < 8; other++)
            counts = $sformatf("%s %0d", counts, input_credit[index][other]);
          fail($sformatf("ev%0d_ready is %b, expected %b from the free entries of its queues (banks 0 to 7:%s)",
                         index, bus.ev_ready[index], ready_expected[index], counts));
        end

        for (int other = 0; other < 8; other++) begin
          if (bank_credit[other][index] === 1'b1) begin
            input_credit[index][other]++;
            if (freed_bank == other)
              freed_at[index].push_back(cycle);
          end
        end
        if (credit_sent[index] >= 0)
          input_credit[index][credit_sent[index]]--;
        for (int other = 0; other < 8; other++)
          if (check && (input_credit[index][other] < 0 || input_credit[index][other] > QUEUE_ENTRIES))
            fail($sformatf("input %0d counts %0d free entries in bank %0d", index, input_credit[index][other],
                           other));

        accepted = bus.ev_valid[index] && bus.ev_ready[index] === 1'b1;
        room     = 1'b1;
        for (int other = 0; other < 8; other++)
          room &= input_credit[index][other] >= 1;
        credit_sent[index] = -1;
        if (accepted) begin
          word = input_queue[index][0];
          bank = int'(word[7:5]);
          room &= input_credit[index][bank] >= 2;
          if (word[95:36] == '0)
            credit_sent[index] = bank;
        end
        ready_expected[index] = room;
      end
    endfunction

    // The same rule bounded from the top's pins. An entry with k older
    // entries for its lane is taken within 86(k + 1) cycles of being written
    // and its ev_credit pulse follows within four cycles, so an event
    // accepted in cycle A is counted back by cycle A + QUEUE_RETURN. A count
    // can only be short while as many events to its bank are that recent,
    // and ev<i>_ready must be high otherwise.
    localparam int QUEUE_RETURN = 1 + QUEUE_ENTRIES * HEAD_WAIT_BOUND + QUEUE_ENTRIES;

    function int recent_events(int input_index, int bank);
      int count;
      count = 0;
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
        if (cycle - input_recent[input_index][bank][entry] < QUEUE_RETURN)
          count++;
      return count;
    endfunction

    function void bound_input_credits();
      bit check;
      check = judge && released && !waiting_ready;
      for (int index = 0; index < 8; index++) begin
        logic [95:0] word;
        bit          required;
        int          bank;
        if (check && ready_required[index] && bus.ev_ready[index] !== 1'b1) begin
          string counts;
          counts = "";
          for (int other = 0; other < 8; other++)
            counts = $sformatf("%s %0d", counts, recent_events(index, other));
          fail($sformatf("ev%0d_ready is %b with too few events accepted in the last %0d cycles to fill a queue (banks 0 to 7:%s)",
                         index, bus.ev_ready[index], QUEUE_RETURN - 1, counts));
        end

        required = 1'b1;
        for (int other = 0; other < 8; other++)
          required &= cycle - input_recent[index][other][QUEUE_ENTRIES - 1] >= QUEUE_RETURN;
        if (bus.ev_valid[index] && bus.ev_ready[index] === 1'b1) begin
          word = input_queue[index][0];
          bank = int'(word[7:5]);
          required &= cycle - input_recent[index][bank][QUEUE_ENTRIES - 2] >= QUEUE_RETURN;
          if (word[95:36] == '0) begin
            for (int entry = QUEUE_ENTRIES - 1; entry > 0; entry--)
              input_recent[index][bank][entry] = input_recent[index][bank][entry - 1];
            input_recent[index][bank][0] = cycle;
          end
        end
        ready_required[index] = required;
      end
    endfunction

    // The engine runs in its own process. Test code runs an eighth of a
    // period after the edge, before the engine drives the inputs.
    task engine();
      @(posedge bus.clk);
      cycle = 1;
      #(period_ns / 4.0);
      forever begin
        drive_inputs();
        #(period_ns / 2.0);
        sample_outputs();
        @(posedge bus.clk);
        cycle++;
        if (cycle > cycle_limit) begin
          fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
          finish_run();
        end
        #(period_ns / 4.0);
      end
    endtask

    task tick();
      @(posedge bus.clk);
      #(period_ns / 8.0);
    endtask

    task wait_cycles(int count);
      repeat (count) tick();
    endtask

    // =======================================================================
    // Reset
    // =======================================================================

    // The bus master is reset with the block
    function void assert_reset();
      bus.rst_n      = 1'b0;
      reset_fall = cycle;
      released   = 1'b0;
      judge      = 1'b0;
      ahb_reset_master();
    endfunction

    function void release_reset();
      bus.rst_n         = 1'b1;
      reset_release = cycle;
      released      = 1'b1;
      timer_restart(cycle + RESET_RELEASE);
    endfunction

    // Holds bus.rst_n low for the given number of edges from the next one
    task pulse_reset(int length);
      assert_reset();
      wait_cycles(length);
      release_reset();
    endtask

    task wait_ready();
      longint start;
      start = cycle;
      while (waiting_ready || !judge) begin
        tick();
        if (cycle - start > 400) begin
          fail("block not ready 400 cycles after the reset");
          finish_run();
        end
      end
    endtask

    // =======================================================================
    // Stimulus tasks
    // =======================================================================

    task ahb_wait(int id);
      longint start;
      start = cycle;
      while (!ahb_result_cycle.exists(id)) begin
        tick();
        if (cycle - start > 2000) begin
          fail("AHB transfer not completed in 2,000 cycles");
          finish_run();
        end
      end
    endtask

    task ahb_write(logic [31:0] address, logic [31:0] data);
      int id;
      id = ahb_issue(1'b1, 1'b1, address, data, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(id);
    endtask

    task ahb_read(logic [31:0] address, output logic [31:0] data);
      int id;
      id = ahb_issue(1'b1, 1'b0, address, '0, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(id);
      data = ahb_result_data[id];
    endtask

    task expect_register(logic [31:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      logic [31:0] mask;
      ahb_read(address, value);
      mask = register_mask(address);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value & mask, expected & mask));
    endtask

    task write_config(logic [31:0] address, logic [31:0] data);
      ahb_write(address, data);
      wait_cycles(CONFIG_DELAY + 1);
    endtask

    task wait_accepted();
      longint start;
      start = cycle;
      while (input_queue[0].size() + input_queue[1].size() + input_queue[2].size() + input_queue[3].size() +
             input_queue[4].size() + input_queue[5].size() + input_queue[6].size() + input_queue[7].size() != 0) begin
        tick();
        if (cycle - start > 4000) begin
          fail("events not accepted in 4,000 cycles");
          finish_run();
        end
      end
    endtask

    // Until every input has sent its events, noting the first and last
    // acceptance of each and the longest wait of an input that holds events
    task follow_inputs(int limit);
      longint start;
      longint accepted [8];
      start     = cycle;
      input_gap = 0;
      for (int index = 0; index < 8; index++) begin
        accepted[index]    = events_per_input[index];
        input_first[index] = -1;
        input_last[index]  = cycle;
      end
      while (!inputs_empty() && cycle - start < limit) begin
        tick();
        for (int index = 0; index < 8; index++) begin
          if (events_per_input[index] != accepted[index]) begin
            accepted[index]   = events_per_input[index];
            input_last[index] = cycle;
            if (input_first[index] < 0)
              input_first[index] = cycle;
          end else if (input_queue[index].size() != 0 && cycle - input_last[index] > input_gap) begin
            input_gap = cycle - input_last[index];
          end
        end
      end
      if (!inputs_empty())
        fail($sformatf("events not accepted in %0d cycles", limit));
    endtask

    function bit inputs_empty();
      for (int index = 0; index < 8; index++)
        if (input_queue[index].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Until every requested unit is granted and every grant returned
    task drain(int limit);
      longint start;
      longint quiet;
      start = cycle;
      quiet = 0;
      while (quiet < 24) begin
        tick();
        if (total_requested == 0 && returns_waiting() == 0 && inputs_empty() &&
            (total_outstanding == 0 || !all_landing()))
          quiet++;
        else
          quiet = 0;
        if (cycle - start > limit) begin
          fail($sformatf("drain: %0d units requested, %0d outstanding, %0d returns waiting after %0d cycles",
                         total_requested, total_outstanding, returns_waiting(), limit));
          for (int index = 0; index < 8; index++)
            if (input_queue[index].size() != 0)
              note($sformatf("input %0d holds %0d events, head 0x%h", index, input_queue[index].size(),
                             input_queue[index][0]));
          report_backlog();
          return;
        end
      end
    endtask

    function bit all_landing();
      for (int port = 0; port < 64; port++)
        if (land_mode[port] == 0 && port_outstanding[port] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void report_backlog();
      int shown;
      shown = 0;
      for (int port = 0; port < 64; port++)
        for (int slot = 0; slot < 128; slot++)
          if ((requested[port][slot] != 0 || outstanding[port][slot] != 0) && shown < 8) begin
            $display("NOTE: port %0d slot %0d requested %0d outstanding %0d", port, slot,
                     requested[port][slot], outstanding[port][slot]);
            shown++;
          end
    endfunction

    task return_all(int port);
      for (int slot = 0; slot < 128; slot++) begin
        unreturned[port][slot] = 0;
        if (outstanding[port][slot] != 0)
          send(port % 8, event_word(KIND_LANDED, port, slot, 0, 0, outstanding[port][slot]));
      end
    endtask

    function bit port_idle(int port);
      return port_requested[port] == 0 && port_outstanding[port] == 0;
    endfunction

    // Demands of the whole capacity on every listed port with nothing
    // returned: exactly POOL_CAPACITY units must be granted, one more
    // credit size must wait, and after the returns it must be granted too
    task check_pools_full(logic [63:0] ports);
      int     capacity;
      int     size;
      longint granted [64];
      longint start;
      longint quiet;
      capacity = cfg_capacity;
      size     = credit_size_effective(cfg_credit_size);
      if (capacity % (2 * size) != 0 || capacity / 2 > SLOT_LIMIT_UNITS - 64) begin
        fail($sformatf("pool check needs capacity %0d to be a multiple of twice the credit size %0d",
                       capacity, size));
        return;
      end
      for (int port = 0; port < 64; port++) begin
        if (!ports[port])
          continue;
        if (!port_idle(port))
          fail($sformatf("pool check on port %0d with %0d requested and %0d outstanding", port,
                         port_requested[port], port_outstanding[port]));
        land_mode[port] = 0;
        granted[port]   = units_per_port[port];
      end
      for (int port = 0; port < 64; port++) begin
        int slot;
        if (!ports[port])
          continue;
        slot = 0;
        for (int part = 0; part < 3; part++) begin
          while (slot < 127 && (requested[port][slot] != 0 || outstanding[port][slot] != 0 ||
                                demand_pending[port][slot]))
            slot++;
          send((port + part) % 8, demand_word(port, slot, (part == 2) ? size : capacity / 2));
          slot++;
        end
      end
      wait_accepted();

      // Fill and stall
      start = cycle;
      quiet = 0;
      while (quiet < 100) begin
        longint previous;
        previous = grants_received;
        tick();
        quiet = (grants_received == previous) ? quiet + 1 : 0;
        if (cycle - start > 6000) begin
          fail("pool check: grants still arriving after 6,000 cycles");
          break;
        end
      end
      for (int port = 0; port < 64; port++) begin
        if (!ports[port])
          continue;
        if (units_per_port[port] - granted[port] != capacity)
          fail($sformatf("pool check: port %0d granted %0d units before stalling, capacity %0d", port,
                         units_per_port[port] - granted[port], capacity));
        if (port_requested[port] != size)
          fail($sformatf("pool check: port %0d left %0d units requested, expected %0d", port,
                         port_requested[port], size));
      end

      // Return everything and let the last units through
      for (int port = 0; port < 64; port++) begin
        if (!ports[port])
          continue;
        land_mode[port] = 1;
        return_all(port);
      end
      drain(4000);
    endtask

    // Demands of the whole capacity spread over several slots of every
    // listed port, with nothing returned, and one credit size more on a
    // further slot: exactly POOL_CAPACITY units must be granted
    task check_pool_limit(logic [63:0] ports, int parts);
      int     capacity;
      int     size;
      longint granted [64];
      longint start;
      longint quiet;
      capacity = cfg_capacity;
      size     = credit_size_effective(cfg_credit_size);
      for (int port = 0; port < 64; port++) begin
        if (!ports[port])
          continue;
        if (!port_idle(port))
          fail($sformatf("pool limit check on port %0d with %0d requested and %0d outstanding", port,
                         port_requested[port], port_outstanding[port]));
        land_mode[port] = 0;
        granted[port]   = units_per_port[port];
        for (int part = 0; part <= parts; part++)
          send((port + part) % 8, demand_word(port, 100 + part, (part == parts) ? size : capacity / parts));
      end
      wait_accepted();

      start = cycle;
      quiet = 0;
      while (quiet < 40 && cycle - start < 2000) begin
        longint previous;
        previous = grants_received;
        tick();
        quiet = (grants_received == previous) ? quiet + 1 : 0;
      end
      for (int port = 0; port < 64; port++) begin
        if (!ports[port])
          continue;
        if (units_per_port[port] - granted[port] != capacity)
          fail($sformatf("pool limit: port %0d granted %0d units before stalling, capacity %0d", port,
                         units_per_port[port] - granted[port], capacity));
        land_mode[port] = 1;
        return_all(port);
      end
      drain(2000);
    endtask

    // Ready slots of one credit size each on one port of every lane, held
    // back by a capacity of 0. A capacity of `parts` credit sizes then lets
    // the pick reserve on that port in consecutive cycles, and it must stop
    // at exactly the capacity.
    task check_pool_back_to_back(int half, int parts);
      int     size;
      longint granted [64];
      size = credit_size_effective(cfg_credit_size);
      write_config(REG_POOL_CAPACITY, 0);
      for (int lane = 0; lane < 32; lane++) begin
        int port;
        port = 2 * lane + half;
        if (!port_idle(port))
          fail($sformatf("back-to-back pool check on port %0d with %0d requested and %0d outstanding", port,
                         port_requested[port], port_outstanding[port]));
        land_mode[port] = 0;
        granted[port]   = grants_per_port[port];
        for (int slot = 0; slot < parts + 2; slot++)
          send((lane + slot) % 8, demand_word(port, 70 + slot, size));
      end
      wait_accepted();
      wait_cycles(20);

      write_config(REG_POOL_CAPACITY, parts * size);
      wait_grants_quiet(40);
      for (int lane = 0; lane < 32; lane++) begin
        int port;
        port = 2 * lane + half;
        if (grants_per_port[port] - granted[port] != parts || port_outstanding[port] != parts * size)
          fail($sformatf("capacity %0d: port %0d took %0d grants of %0d units and holds %0d units, expected %0d grants",
                         parts * size, port, grants_per_port[port] - granted[port], size,
                         port_outstanding[port], parts));
      end

      for (int lane = 0; lane < 32; lane++) begin
        land_mode[2 * lane + half] = 1;
        return_all(2 * lane + half);
      end
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      drain(2000);
    endtask

    // =======================================================================
    // Run end
    // =======================================================================

    task check_counters(bit check_clipped);
      logic [31:0] value;
      wait_cycles(16);
      ahb_read(REG_MALFORMED, value);
      if (value != malformed_expected[31:0])
        fail($sformatf("MALFORMED reads %0d, expected %0d", value, malformed_expected));
      if (check_clipped) begin
        ahb_read(REG_CLIPPED, value);
        if (value != clipped_expected[31:0])
          fail($sformatf("CLIPPED reads %0d, expected %0d", value, clipped_expected));
      end
      ahb_read(REG_RECLAIMED, value);
      if (value != reclaimed_expected[31:0])
        fail($sformatf("RECLAIMED reads %0d, expected %0d", value, reclaimed_expected));
    endtask

    task finish_run();
      if (path_reorders != 0)
        note($sformatf("path check: grants of %0d slots left out of the order of their updates",
                       path_reorders));
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        $error("%0d errors in test %s", error_count, test_name);
      end
      $finish;
    endtask

    // =======================================================================
    // Tests
    // =======================================================================

    // =======================================================================
    // Test tasks
    // =======================================================================

    task wait_slot_grants(int port, int slot, longint count, int limit);
      longint start;
      start = cycle;
      while (grants_per_slot[port][slot] < count) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("port %0d slot %0d has %0d grants after %0d cycles, expected %0d", port, slot,
                         grants_per_slot[port][slot], limit, count));
          return;
        end
      end
    endtask

    // Until every requested unit is granted
    task wait_requests_done(int limit, string what);
      longint start;
      start = cycle;
      while ((total_requested != 0 || !inputs_empty()) && cycle - start < limit)
        tick();
      if (total_requested != 0)
        fail($sformatf("%s: %0d units still requested after %0d cycles", what, total_requested, limit));
    endtask

    // Until no grant has arrived for the given number of cycles
    task wait_grants_quiet(int quiet_cycles);
      longint quiet;
      longint start;
      quiet = 0;
      start = cycle;
      while (quiet < quiet_cycles && cycle - start < 8000) begin
        longint previous;
        previous = grants_received;
        tick();
        quiet = (grants_received == previous) ? quiet + 1 : 0;
      end
    endtask

    // Polls RECLAIMED until it passes the given count
    task wait_reclaim(longint previous, longint earliest, longint latest, string what,
                                output longint seen);
      logic [31:0] value;
      seen = -1;
      while (cycle <= latest) begin
        ahb_read(REG_RECLAIMED, value);
        if (value > previous[31:0]) begin
          seen = cycle;
          if (value != previous[31:0] + 1)
            fail($sformatf("%s: RECLAIMED rose from %0d to %0d", what, previous, value));
          if (cycle < earliest)
            fail($sformatf("%s reclaimed by cycle %0d, earliest allowed %0d", what, cycle, earliest));
          return;
        end
        wait_cycles(4);
      end
      fail($sformatf("%s not reclaimed by cycle %0d", what, latest));
    endtask

    // Polls RECLAIMED until it has risen by the given count
    task wait_reclaims(longint previous, int count, longint earliest, longint latest, string what,
                       output longint seen);
      logic [31:0] value;
      seen = -1;
      while (cycle <= latest) begin
        ahb_read(REG_RECLAIMED, value);
        if (value > previous[31:0] && cycle < earliest)
          fail($sformatf("%s: RECLAIMED rose to %0d by cycle %0d, earliest allowed %0d", what, value, cycle,
                         earliest));
        if (value >= previous[31:0] + count) begin
          seen = cycle;
          if (value != previous[31:0] + count)
            fail($sformatf("%s: RECLAIMED rose from %0d to %0d, expected %0d more", what, previous, value, count));
          return;
        end
        wait_cycles(4);
      end
      ahb_read(REG_RECLAIMED, value);
      fail($sformatf("%s: RECLAIMED rose by %0d of %0d by cycle %0d", what, value - previous[31:0], count, latest));
    endtask

    task expect_unchanged_reclaimed(string what);
      logic [31:0] value;
      ahb_read(REG_RECLAIMED, value);
      if (value != reclaimed_expected[31:0])
        fail($sformatf("%s: RECLAIMED reads %0d, expected %0d", what, value, reclaimed_expected));
    endtask

    function logic [63:0] one_port_per_bank();
      logic [63:0] ports;
      ports = '0;
      for (int bank = 0; bank < 8; bank++)
        ports[8 * bank + (bank * 3) % 8] = 1'b1;
      return ports;
    endfunction

    // =======================================================================
    // Test: workload
    // =======================================================================

    // Eight events per cycle: a return for every grant, each on a random
    // input 10 to 30 cycles after the grant, and demands of three credit
    // sizes from inputs with no return due, so six grants per cycle
    task test_workload();
      int          warmup;
      int          window;
      longint      span;
      longint      events_rate;
      longint      grants_rate;
      logic [31:0] value;
      if (!$value$plusargs("load_warmup=%d", warmup))
        warmup = LOAD_WARMUP;
      if (!$value$plusargs("load_cycles=%d", window))
        window = LOAD_CYCLES;
      if (warmup < 100 || window < 1000) begin
        fail($sformatf("workload: warm-up of %0d and window of %0d cycles, at least 100 and 1,000 needed",
                       warmup, window));
        return;
      end
      cycle_limit = warmup + window + 7200;
      wait_ready();

      traffic        = TRAFFIC_WORKLOAD;
      return_spread  = 1'b1;
      idle_peers     = 1'b1;
      demand_enable  = 1'b1;
      workload_units = 3 * RESET_CREDIT_SIZE;
      wait_cycles(warmup);

      // Measurement window
      load_demands     = 0;
      load_granted     = 0;
      load_worst       = 0;
      load_worst_port  = -1;
      load_worst_slot  = -1;
      load_worst_input = -1;
      load_worst_start = -1;
      window_open      = 1'b1;
      window_start     = cycle;
      window_events    = 0;
      window_grants    = 0;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      wait_cycles(window);
      window_open = 1'b0;
      span = cycle - window_start;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));

      // Demands of the window still waiting are granted in the drain
      demand_enable = 1'b0;
      drain(3000);
      traffic       = TRAFFIC_NONE;
      return_spread = 1'b0;
      idle_peers    = 1'b0;
      note($sformatf("under load: %0d demands to idle ports in %0d cycles from cycle %0d, worst port %0d slot %0d input %0d accepted at cycle %0d, first grant after %0d cycles",
                     load_demands, span, window_start, load_worst_port, load_worst_slot, load_worst_input,
                     load_worst_start, load_worst));
      if (load_demands == 0)
        fail("workload: no demand to an idle port in the window");
      if (load_granted != load_demands)
        fail($sformatf("workload: %0d of %0d demands to idle ports got no first grant", load_demands - load_granted,
                       load_demands));

      events_rate = window_events * 1000 / span;
      grants_rate = window_grants * 1000 / span;
      ahb_read(REG_EMPTY_PICKS, value);
      $display("FIGURE events_per_kcycle %0d", events_rate);
      $display("FIGURE grants_per_kcycle %0d", grants_rate);
      $display("FIGURE empty_picks %0d", value);
      $display("FIGURE idle_port_latency_under_load %0d", load_worst);
      if (load_worst > LATENCY_BOUND)
        fail($sformatf("demand to idle port %0d slot %0d on input %0d accepted at cycle %0d got its first grant after %0d cycles under the uniform load, bound %0d",
                       load_worst_port, load_worst_slot, load_worst_input, load_worst_start, load_worst,
                       LATENCY_BOUND));
      if (events_rate < EVENTS_GOAL)
        fail($sformatf("%0d events per 1,000 cycles under the uniform load, at least %0d required",
                       events_rate, EVENTS_GOAL));
      if (grants_rate < GRANTS_GOAL)
        fail($sformatf("%0d grants per 1,000 cycles under the uniform load, at least %0d required",
                       grants_rate, GRANTS_GOAL));
      if (value != 0)
        fail($sformatf("EMPTY_PICKS reads %0d after demands that never reach zero units", value));

      check_pools_full(one_port_per_bank());
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: latency
    // =======================================================================

    int latency_phase_max [4][8];

    function int lone_local_port(int bank);
      return (bank % 2 == 0) ? 3 : 4;
    endfunction

    function void record_latency(int phase, int port, int slot);
      int bank;
      int latency;
      bank     = port / 8;
      latency  = latency_last[port][slot];
      if (latency < 0) begin
        fail($sformatf("lone demand to port %0d slot %0d got no first grant", port, slot));
        return;
      end
      latency_last[port][slot] = -1;
      latency_phase_max[phase][bank] = max_int(latency_phase_max[phase][bank], latency);
      if (latency != LATENCY_LONE)
        fail($sformatf("lone demand to idle port %0d: first grant after %0d cycles, expected %0d", port,
                       latency, LATENCY_LONE));
    endfunction

    // Lane with its first-grant entries taken. Four demands to one port of
    // an idle lane fill the lane's four first-grant entries while the merge
    // sends the first grant of an idle port of another lane ahead of
    // theirs, and a demand to the lane's other port follows two cycles
    // after the first three. The bank's two other lanes keep picked grants
    // waiting at the merge, and inputs 6 and 7 carry the returns and
    // otherwise echoes to the filled port, so that the lane has events for
    // rule 4. A round leaves the merge's first-grant pointer at the
    // measured lane, which lets the other lane's first grant go first in
    // the next. Round r starts in a cycle equal to r modulo 4, against the
    // two phases of the echoes.
    //
    // Every bank runs the case at once, bank b one cycle after bank b-1, so
    // that inputs 0 to 5 carry each bank's demands in their own cycles.
    // Passes 0 to 3 measure lane b, b+2, b+1 and b+3 (mod 4) of bank b, and
    // passes 4 to 7 repeat them with the measured and filled ports swapped.
    // In that order passes 1, 3, 5 and 7 keep their busy ports in the busy
    // lanes of the pass before, which saves most of their drain.
    localparam int TAKEN_PASSES     = 8;
    localparam int TAKEN_ROUNDS     = 4;
    localparam int TAKEN_MEASURED   = 5;
    localparam int TAKEN_SLOT       = 64;
    localparam int TAKEN_BUSY_SLOT  = 100;
    localparam int TAKEN_BUSY_SLOTS = 4;
    localparam int TAKEN_UNITS      = 3 * RESET_CREDIT_SIZE;
    localparam int TAKEN_BUSY_UNITS = 1000;
    localparam int TAKEN_BUSY_LOW   = 300;
    localparam int TAKEN_BUSY_LEVEL = 500;
    localparam int TAKEN_WARMUP     = 40;
    localparam int TAKEN_COLLECT    = 60;
    localparam int TAKEN_IDLE_LIMIT = 600;

    int taken_pass;
    int taken_busy_next [64];
    int taken_count [8];
    int taken_worst [8][4][2];

    function int taken_lane(int bank);
      case (taken_pass % 4)
        1:       return (bank + 2) % 4;
        2:       return (bank + 1) % 4;
        default: return (bank + taken_pass) % 4;
      endcase
    endfunction

    // 1 when the upper port of the pair is measured
    function int taken_upper(int bank);
      return 1 - (bank / 4 + taken_pass / 4) % 2;
    endfunction

    // The measured port and the filled port form the pair of the measured
    // lane. The other idle port is in the lane two places on, and the two
    // lanes between keep three ports busy.
    function int taken_measured_port(int bank);
      return 8 * bank + 2 * taken_lane(bank) + taken_upper(bank);
    endfunction

    function int taken_filled_port(int bank);
      return 8 * bank + 2 * taken_lane(bank) + 1 - taken_upper(bank);
    endfunction

    function int taken_other_port(int bank);
      return 8 * bank + 2 * ((taken_lane(bank) + 2) % 4) + taken_upper(bank);
    endfunction

    function int taken_busy_port(int bank, int number);
      case (number)
        0:       return 8 * bank + 2 * ((taken_lane(bank) + 1) % 4);
        1:       return 8 * bank + 2 * ((taken_lane(bank) + 1) % 4) + 1;
        default: return 8 * bank + 2 * ((taken_lane(bank) + 3) % 4) + taken_upper(bank);
      endcase
    endfunction

    // Ports 0 to 2 busy, then the measured, filled and other idle port
    function int taken_case_port(int bank, int number);
      case (number)
        3:       return taken_measured_port(bank);
        4:       return taken_filled_port(bank);
        5:       return taken_other_port(bank);
        default: return taken_busy_port(bank, number);
      endcase
    endfunction

    // Odd passes use the upper half of the case slots, since a port can
    // have grants of the last pass unreturned when the next one starts
    function int taken_slot_base();
      return TAKEN_SLOT + 4 * TAKEN_ROUNDS * (taken_pass % 2);
    endfunction

    // A case port that was busy in the last pass can still have most of its
    // pool outstanding, and a demand of the round that finds no room would
    // go to the pick, so the round waits for room for all of its demands.
    function bit taken_ports_idle(int bank);
      for (int number = 3; number < 6; number++) begin
        int port;
        port = taken_case_port(bank, number);
        if (port_requested[port] != 0 || port_outstanding[port] + 4 * TAKEN_UNITS > cfg_capacity)
          return 1'b0;
        for (int slot = taken_slot_base(); slot < taken_slot_base() + 4 * TAKEN_ROUNDS; slot++)
          if (demand_pending[port][slot])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit taken_banks_idle();
      for (int bank = 0; bank < 8; bank++)
        if (!taken_ports_idle(bank))
          return 1'b0;
      return 1'b1;
    endfunction

    // Inputs 0 to 5, which send the demands of the case
    function bit taken_inputs_empty();
      for (int index = 0; index < 6; index++)
        if (input_queue[index].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // A busy port that runs low before a round is brought up to the given
    // units. A round takes up to 300 units of a busy port, so the last
    // round leaves little for the next pass.
    //
    // Each top-up goes to a slot with nothing requested. A demand to a slot
    // whose picks are still running lets its first grant pass them, and the
    // path check then replays every grant since the slot was last empty, in
    // every order, which took about 10 s for one such busy slot.
    task taken_top_up(int bank, int level);
      for (int number = 0; number < 3; number++) begin
        int port;
        int slot;
        int units;
        port = taken_busy_port(bank, number);
        slot = -1;
        for (int step = 0; step < TAKEN_BUSY_SLOTS && slot < 0; step++) begin
          int candidate;
          candidate = TAKEN_BUSY_SLOT + (taken_busy_next[port] + step) % TAKEN_BUSY_SLOTS;
          if (requested[port][candidate] == 0 && !demand_pending[port][candidate])
            slot = candidate;
        end
        if (slot < 0 || port_requested[port] >= TAKEN_BUSY_LOW)
          continue;
        units = min_int(level - port_requested[port], SLOT_LIMIT_UNITS - 100 - outstanding[port][slot]);
        if (units > 0) begin
          send(number, demand_word(port, slot, units));
          taken_busy_next[port] = slot - TAKEN_BUSY_SLOT + 1;
        end
      end
    endtask

    task entries_taken_round(int round);
      int     port [8][TAKEN_MEASURED];
      int     slot [8][TAKEN_MEASURED];
      longint accepted [8][TAKEN_MEASURED];
      longint first;
      longint start;
      bit     waiting;

      for (int bank = 0; bank < 8; bank++) begin
        for (int item = 0; item < 3; item++) begin
          port[bank][item] = taken_filled_port(bank);
          slot[bank][item] = taken_slot_base() + 4 * round + item;
        end
        port[bank][3] = taken_other_port(bank);
        slot[bank][3] = taken_slot_base() + round;
        port[bank][4] = taken_measured_port(bank);
        slot[bank][4] = taken_slot_base() + round;
        for (int item = 0; item < TAKEN_MEASURED; item++)
          latency_last[port[bank][item]][slot[bank][item]] = -1;
      end

      // Cycles c-2, c-1 and c of bank b in cycles b to b+2 of the round
      first = cycle;
      for (int step = 0; step < 10; step++) begin
        for (int bank = 0; bank < 8; bank++)
          case (step - bank)
            0:
              for (int item = 0; item < 4; item++) begin
                send(item, demand_word(port[bank][item], slot[bank][item], TAKEN_UNITS));
                accepted[bank][item] = cycle;
              end
            1:
              send(4, demand_word(taken_filled_port(bank), taken_slot_base() + 4 * round + 3, TAKEN_UNITS));
            2: begin
              send(5, demand_word(port[bank][4], slot[bank][4], TAKEN_UNITS));
              accepted[bank][4] = cycle;
            end
            default: ;
          endcase
        tick();
        if (!taken_inputs_empty()) begin
          fail($sformatf("first-grant entries taken, pass %0d round %0d: demands not accepted in cycles %0d to %0d",
                         taken_pass, round, first, cycle - 1));
          while (!taken_inputs_empty())
            tick();
        end
      end
      for (int bank = 0; bank < 8; bank++)
        for (int item = 0; item < TAKEN_MEASURED; item++)
          if (!(latency_armed[port[bank][item]][slot[bank][item]] || latency_last[port[bank][item]][slot[bank][item]] >= 0) ||
              latency_start[port[bank][item]][slot[bank][item]] != accepted[bank][item])
            fail($sformatf("first-grant entries taken, bank %0d lane %0d round %0d: demand to port %0d slot %0d accepted at cycle %0d was not to an idle port",
                           bank, taken_lane(bank), round, port[bank][item], slot[bank][item], accepted[bank][item]));

      start = cycle;
      do begin
        waiting = 1'b0;
        for (int bank = 0; bank < 8; bank++)
          for (int item = 0; item < TAKEN_MEASURED; item++)
            waiting |= latency_last[port[bank][item]][slot[bank][item]] < 0;
        if (waiting)
          tick();
      end while (waiting && cycle - start < TAKEN_COLLECT);

      for (int bank = 0; bank < 8; bank++)
        for (int item = 0; item < TAKEN_MEASURED; item++) begin
          int latency;
          int lane;
          lane    = taken_lane(bank);
          latency = latency_last[port[bank][item]][slot[bank][item]];
          latency_last[port[bank][item]][slot[bank][item]] = -1;
          if (latency < 0) begin
            fail($sformatf("first-grant entries taken, bank %0d lane %0d round %0d: demand to idle port %0d slot %0d accepted at cycle %0d got no grant in %0d cycles",
                           bank, lane, round, port[bank][item], slot[bank][item], accepted[bank][item],
                           cycle - accepted[bank][item]));
            continue;
          end
          taken_count[bank]++;
          latency_phase_max[3][bank] = max_int(latency_phase_max[3][bank], latency);
          taken_worst[bank][lane][taken_upper(bank)] = max_int(taken_worst[bank][lane][taken_upper(bank)], latency);
          if (latency > LATENCY_BOUND)
            fail($sformatf("first-grant entries taken, bank %0d lane %0d round %0d: demand to idle port %0d slot %0d accepted at cycle %0d got its first grant after %0d cycles, bound %0d",
                           bank, lane, round, port[bank][item], slot[bank][item], accepted[bank][item], latency,
                           LATENCY_BOUND));
        end
    endtask

    task entries_taken_pass();
      longint start;
      for (int bank = 0; bank < 8; bank++) begin
        for (int number = 0; number < 6; number++)
          land_mode[taken_case_port(bank, number)] = 1;
        echo_ports.push_back(taken_filled_port(bank));
      end
      for (int bank = 0; bank < 8; bank++)
        taken_top_up(bank, TAKEN_BUSY_UNITS);
      wait_cycles(TAKEN_WARMUP);

      for (int round = 0; round < TAKEN_ROUNDS; round++) begin
        // Returns use every input until the case ports are idle, and only
        // inputs 6 and 7 from then until the round's last grant
        start = cycle;
        forever begin
          if (taken_banks_idle())
            return_inputs = 8'hC0;
          if (taken_banks_idle() && taken_inputs_empty() && cycle % TAKEN_ROUNDS == round)
            break;
          tick();
          if (cycle - start > TAKEN_IDLE_LIMIT) begin
            for (int bank = 0; bank < 8; bank++)
              if (!taken_ports_idle(bank))
                fail($sformatf("first-grant entries taken, bank %0d: ports %0d, %0d and %0d not idle in %0d cycles before pass %0d round %0d",
                               bank, taken_measured_port(bank), taken_filled_port(bank), taken_other_port(bank),
                               TAKEN_IDLE_LIMIT, taken_pass, round));
            echo_ports.delete();
            return_inputs = 8'hFF;
            return;
          end
        end
        entries_taken_round(round);
        return_inputs = 8'hFF;
        if (round < TAKEN_ROUNDS - 1)
          for (int bank = 0; bank < 8; bank++)
            taken_top_up(bank, TAKEN_BUSY_LEVEL);
      end

      echo_ports.delete();
    endtask

    // Incast after a head that waited. Lane L of bank b has ports F and M,
    // and port O of lane L+2 sits at the same position as M. One-unit
    // demands go to fresh slots, each forming its first grant, with s the
    // base cycle of the bank:
    //
    //   Cycle   Inputs    Port   Use
    //   s       6         F      leaves the merge's first-grant pointer at L
    //   s+4     0 to 2    F      three first grants of lane L
    //   s+4     3         O      sent by the merge ahead of F's
    //   s+5     4         F      the lane's fourth first-grant entry
    //   s+6     5         M      the head
    //   s+6+d   0 to 7    M      the incast
    //
    // The four demands to F are taken by rule 1 in s+6 to s+9 while other
    // entries wait, and M's demand, chosen by rule 4 in s+10 with all four
    // entries taken, waits. That is five cycles counted towards withholding.
    // In s+11 it goes by rule 1 with nothing else waiting, which clears the
    // count. At d = 4 the eight reach dispatch in s+12 and are taken in
    // eight cycles in a row, and d = 5 and 6 leave the lane a cycle or two
    // between, in which it scrubs. An earlier incast meets the waiting head,
    // a case outside the bound. The claim edge C of the lane lies in s+6+j,
    // j = -1 to 2. At j = 0 and 1 the lane is busy from C+1 and its scrub is
    // forced from C+8, during the eight, and a count left at five would
    // withhold the priority after the third of the eight with the scrub
    // already forced. The scrub would then delay the rest by a cycle, the
    // eighth to 15 cycles. At j = -1 the lane scrubs before the demands to
    // F, and at j = 2 the scrub is forced too late to delay the eight. The
    // lane cycles are numbered here as the lane lines of the trace build
    // (+probe_ops) number them.
    //
    // The port of the eight still has the head's demand in flight when they
    // are accepted, so the testbench would not count them as demands to an
    // idle port, and they are armed as planned. Banks run one claim period
    // apart. Rounds 0 to 3 take every phase at every bank at d = 4, with
    // the lane two places on at every other bank, and rounds 4 and 5 two of
    // the phases at d = 5 and 6.
    localparam int WAITED_ROUNDS  = 6;
    localparam int WAITED_OFFSET  = 4;
    localparam int WAITED_OFFSETS = 3;
    localparam int WAITED_COLLECT = 40;

    int waited_count [8];
    int waited_worst [8];
    int waited_by_offset [WAITED_OFFSETS];

    function int waited_lane(int bank, int round);
      return (2 * bank + round) % 4;
    endfunction

    function int waited_phase(int bank, int round);
      return ((round < 4) ? (bank + round) % 4 : (bank + 2 * round) % 4) - 1;
    endfunction

    function int waited_offset(int round);
      return WAITED_OFFSET + ((round < 4) ? 0 : round - 3);
    endfunction

    task waited_head_round(int round);
      int     port [8][3];
      int     slot [8][9];
      longint base [8];
      longint claim;
      longint last;

      claim = claim_after(cycle + 24);
      for (int bank = 0; bank < 8; bank++) begin
        int lane;
        int upper;
        int phase;
        int offset;
        lane   = waited_lane(bank, round);
        upper  = (bank + round / 4) % 2;
        phase  = waited_phase(bank, round);
        offset = waited_offset(round);
        port[bank][0] = 8 * bank + 2 * lane + 1 - upper;
        port[bank][1] = 8 * bank + 2 * lane + upper;
        port[bank][2] = 8 * bank + 2 * ((lane + 2) % 4) + upper;
        base[bank]    = claim + CLAIM_PERIOD * bank - 6 - phase;

        plan_send(base[bank], 6, demand_word(port[bank][0], incast_slot(port[bank][0]), 1), -1, 0, -1);
        for (int index = 0; index < 3; index++)
          plan_send(base[bank] + 4, index, demand_word(port[bank][0], incast_slot(port[bank][0]), 1), -1, 0, -1);
        plan_send(base[bank] + 4, 3, demand_word(port[bank][2], incast_slot(port[bank][2]), 1), -1, 0, -1);
        plan_send(base[bank] + 5, 4, demand_word(port[bank][0], incast_slot(port[bank][0]), 1), -1, 0, -1);
        slot[bank][8] = incast_slot(port[bank][1]);
        plan_send(base[bank] + 6, 5, demand_word(port[bank][1], slot[bank][8], 1), port[bank][1], slot[bank][8],
                  -1);
        for (int index = 0; index < 8; index++) begin
          slot[bank][index] = incast_slot(port[bank][1]);
          plan_send(base[bank] + 6 + offset, index, demand_word(port[bank][1], slot[bank][index], 1),
                    port[bank][1], slot[bank][index], -1);
        end
        last = base[bank] + 6 + offset;
      end
      plan_run();
      while (cycle < last + WAITED_COLLECT)
        tick();

      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 9; index++) begin
          int     latency;
          int     offset;
          longint accepted;
          offset   = waited_offset(round);
          accepted = base[bank] + ((index == 8) ? 6 : 6 + offset);
          latency  = latency_last[port[bank][1]][slot[bank][index]];
          latency_last[port[bank][1]][slot[bank][index]] = -1;
          if (latency < 0) begin
            fail($sformatf("incast after a waiting head, bank %0d lane %0d round %0d: demand to port %0d slot %0d accepted at cycle %0d got no first grant in %0d cycles",
                           bank, waited_lane(bank, round), round, port[bank][1], slot[bank][index], accepted,
                           cycle - accepted));
            continue;
          end
          waited_count[bank]++;
          waited_worst[bank] = max_int(waited_worst[bank], latency);
          if (index < 8)
            waited_by_offset[offset - WAITED_OFFSET] = max_int(waited_by_offset[offset - WAITED_OFFSET], latency);
          if (latency > LATENCY_BOUND)
            fail($sformatf("incast after a waiting head, bank %0d lane %0d round %0d (claim phase %0d, offset %0d): demand to port %0d slot %0d accepted at cycle %0d got its first grant after %0d cycles, bound %0d",
                           bank, waited_lane(bank, round), round, waited_phase(bank, round), offset,
                           port[bank][1], slot[bank][index], accepted, latency, LATENCY_BOUND));
        end
    endtask

    task waited_head_incasts();
      for (int bank = 0; bank < 8; bank++) begin
        waited_count[bank] = 0;
        waited_worst[bank] = 0;
      end
      for (int offset = 0; offset < WAITED_OFFSETS; offset++)
        waited_by_offset[offset] = 0;
      for (int port = 0; port < 64; port++)
        incast_next_slot[port] = 0;
      for (int round = 0; round < WAITED_ROUNDS; round++)
        waited_head_round(round);
      return_inputs = 8'hFF;
      for (int port = 0; port < 64; port++)
        return_all(port);
      drain(2000);
      note($sformatf("incast after a waiting head: worst %0d, %0d and %0d cycles at offsets %0d, %0d and %0d",
                     waited_by_offset[0], waited_by_offset[1], waited_by_offset[2], WAITED_OFFSET,
                     WAITED_OFFSET + 1, WAITED_OFFSET + 2));
    endtask

    task test_latency();
      logic [31:0] value;
      longint      start;
      cycle_limit = 10000;
      for (int phase = 0; phase < 4; phase++)
        for (int bank = 0; bank < 8; bank++)
          latency_phase_max[phase][bank] = 0;
      wait_ready();
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;

      // Idle chip, one demand at a time
      for (int bank = 0; bank < 8; bank++) begin
        for (int pass = 0; pass < 2; pass++) begin
          int input_index;
          int port;
          input_index = pass ? 7 - bank : bank;
          port        = 8 * bank + (pass ? 6 : 1);
          send(input_index, demand_word(port, 10 + pass, 1));
          wait_cycles(20);
          record_latency(0, port, 10 + pass);
        end
      end

      // Acceptance swept over a scrub claim period on every lane. Each input
      // sends to four banks, one lane each, so the banks see their lanes'
      // demands in four consecutive cycles.
      for (int step = 0; step < 32; step++) begin
        for (int index = 0; index < 8; index++)
          for (int lane = 0; lane < 4; lane++)
            send(index, demand_word(8 * ((index + 2 * lane) % 8) + 2 * lane + step % 2, 20 + step, 1));
        wait_cycles(33);
        for (int index = 0; index < 8; index++)
          for (int lane = 0; lane < 4; lane++)
            record_latency(1, 8 * ((index + 2 * lane) % 8) + 2 * lane + step % 2, 20 + step);
      end
      wait_cycles(8);
      ahb_read(REG_EMPTY_PICKS, value);
      if (value != 0)
        fail($sformatf("EMPTY_PICKS reads %0d after one-unit demands to idle ports", value));

      // The other seven ports of the bank busy with picked grants
      for (int half = 0; half < 2; half++) begin
        logic [7:0] lone_banks;
        lone_banks = half ? 8'hF0 : 8'h0F;
        busy_ports = '0;
        for (int bank = 0; bank < 8; bank++)
          if (lone_banks[bank])
            for (int local_port = 0; local_port < 8; local_port++)
              if (local_port != lone_local_port(bank)) begin
                busy_ports[8 * bank + local_port] = 1'b1;
                land_mode[8 * bank + local_port]  = 2;
              end
        busy_inputs   = ~lone_banks;
        return_inputs = ~lone_banks;
        traffic       = TRAFFIC_BUSY;
        wait_cycles(150);
        for (int step = 0; step < 16; step++) begin
          for (int bank = 0; bank < 8; bank++)
            if (lone_banks[bank])
              send(bank, demand_word(8 * bank + lone_local_port(bank), 40 + step, 1));
          wait_cycles(34);
          for (int bank = 0; bank < 8; bank++)
            if (lone_banks[bank])
              record_latency(2, 8 * bank + lone_local_port(bank), 40 + step);
        end
        traffic     = TRAFFIC_NONE;
        busy_inputs = '0;
        wait_accepted();
        for (int port = 0; port < 64; port++)
          if (busy_ports[port])
            land_mode[port] = 1;
        drain(3000);
        for (int port = 0; port < 64; port++)
          if (busy_ports[port])
            return_all(port);
        return_inputs = 8'hFF;
        drain(2000);
        busy_ports = '0;
      end

      // Lane with its first-grant entries taken. Its ports return every
      // grant until nothing is requested, and then the rest of their credit.
      for (int bank = 0; bank < 8; bank++) begin
        taken_count[bank] = 0;
        for (int lane = 0; lane < 4; lane++)
          taken_worst[bank][lane] = '{0, 0};
      end
      traffic       = TRAFFIC_ECHO;
      idle_peers    = 1'b1;
      land_delay    = RETURN_DELAY_MIN;
      return_inputs = 8'hFF;
      for (taken_pass = 0; taken_pass < TAKEN_PASSES; taken_pass++)
        entries_taken_pass();
      traffic    = TRAFFIC_NONE;
      idle_peers = 1'b0;
      start      = cycle;
      while ((total_requested != 0 || returns_waiting() != 0 || !inputs_empty()) && cycle - start < 3000)
        tick();
      if (total_requested != 0 || returns_waiting() != 0)
        fail($sformatf("first-grant entries taken: %0d units requested and %0d returns waiting after 3,000 cycles",
                       total_requested, returns_waiting()));
      land_delay    = 0;
      return_inputs = 8'hFF;
      for (int port = 0; port < 64; port++) begin
        land_mode[port] = 0;
        return_all(port);
      end
      drain(2000);

      waited_head_incasts();

      for (int bank = 0; bank < 8; bank++) begin
        int worst;
        worst = max_int(max_int(latency_phase_max[0][bank], latency_phase_max[1][bank]),
                        max_int(latency_phase_max[2][bank], latency_phase_max[3][bank]));
        worst = max_int(worst, waited_worst[bank]);
        $display("NOTE: bank %0d first-grant latency: idle %0d, swept %0d, busy bank %0d", bank,
                 latency_phase_max[0][bank], latency_phase_max[1][bank], latency_phase_max[2][bank]);
        $display("NOTE: bank %0d first-grant latency with the lane's first-grant entries taken: %0d of %0d demands, worst %0d",
                 bank, taken_count[bank], TAKEN_PASSES * TAKEN_ROUNDS * TAKEN_MEASURED, latency_phase_max[3][bank]);
        $display("NOTE: bank %0d worst by lane with its first-grant entries taken, lower and upper port measured: %0d %0d, %0d %0d, %0d %0d, %0d %0d",
                 bank, taken_worst[bank][0][0], taken_worst[bank][0][1], taken_worst[bank][1][0],
                 taken_worst[bank][1][1], taken_worst[bank][2][0], taken_worst[bank][2][1], taken_worst[bank][3][0],
                 taken_worst[bank][3][1]);
        $display("NOTE: bank %0d first-grant latency of an incast after a waiting head: %0d of %0d demands, worst %0d",
                 bank, waited_count[bank], 9 * WAITED_ROUNDS, waited_worst[bank]);
        $display("FIGURE grant_latency_bank%0d %0d", bank, worst);
      end
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: burst
    // =======================================================================

    localparam int BURST_PATTERNS  = 5;
    localparam int BURST_ECHO_SLOT = 100;
    localparam int BURST_FILL_SLOT = 110;

    // Rounds start 32 cycles apart, or 33 to sweep the scrub claim period.
    // The latencies are read 30 cycles after the start, nine cycles after
    // bank 7's last first grant of (b) is due.
    localparam int BURST_COLLECT   = 30;

    int     burst_count [BURST_PATTERNS];
    int     burst_missed [BURST_PATTERNS];
    int     burst_worst [BURST_PATTERNS];
    int     burst_worst_port [BURST_PATTERNS];
    int     burst_worst_slot [BURST_PATTERNS];
    longint burst_worst_start [BURST_PATTERNS];
    int     burst_next_slot [64];

    function string burst_name(int pattern);
      case (pattern)
        0:       return "(a)";
        1:       return "(a) swept";
        2:       return "(b)";
        3:       return "(b) swept";
        default: return "(c)";
      endcase
    endfunction

    // The demand port of each lane alternates between the lane's two ports
    // from bank to bank and lane to lane
    function int burst_demand_port(int bank, int lane);
      return 8 * bank + 2 * lane + (bank + lane) % 2;
    endfunction

    function int burst_other_port(int bank, int lane);
      return 8 * bank + 2 * lane + 1 - (bank + lane) % 2;
    endfunction

    // A slot of its own for every measured demand while they last, so that
    // a trace of one port and slot mostly follows one demand. The slots are
    // reused in turn once every one has been taken.
    function int burst_slot(int port);
      int slot;
      slot = burst_next_slot[port] % BURST_ECHO_SLOT;
      burst_next_slot[port]++;
      if (requested[port][slot] != 0 || demand_pending[port][slot] ||
          outstanding[port][slot] >= SLOT_LIMIT_UNITS)
        fail($sformatf("burst: port %0d slot %0d is not free for another demand", port, slot));
      return slot;
    endfunction

    // Event 1 to 7 of the seven that share the demand's cycle. All go to the
    // demand's lane and none is a demand to an idle port.
    function logic [95:0] burst_lane_event(int bank, int lane, int number);
      int port;
      int other;
      port  = burst_demand_port(bank, lane);
      other = burst_other_port(bank, lane);
      case (number)
        1:       return event_word(KIND_LANDED, other, BURST_FILL_SLOT, 0, 0, 1);
        2:       return event_word(KIND_LOST, other, BURST_FILL_SLOT + 1, 0, 0, 1);
        3:       return event_word(KIND_ECHO, other, BURST_FILL_SLOT, 3, 1, 0);
        4:       return demand_word(other, BURST_FILL_SLOT, 1);
        5:       return event_word(KIND_LANDED, port, FILLER_SLOT, 0, 0, 1);
        6:       return event_word(KIND_ECHO, port, BURST_ECHO_SLOT, 6, 2, 0);
        default: return demand_word(other, BURST_FILL_SLOT + 1, 1);
      endcase
    endfunction

    // Checked in the cycle after the acceptance: the bench took the demand
    // as one to an idle port and armed its latency at that acceptance
    function bit burst_armed(int pattern, int port, int slot, longint accepted);
      if (latency_armed[port][slot] && latency_start[port][slot] == accepted)
        return 1'b1;
      fail($sformatf("burst %s: demand to port %0d slot %0d accepted at cycle %0d was not to an idle port",
                     burst_name(pattern), port, slot, accepted));
      return 1'b0;
    endfunction

    function int burst_latency(int pattern, int port, int slot, longint accepted);
      int latency;
      latency = latency_last[port][slot];
      latency_last[port][slot] = -1;
      if (latency < 0) begin
        burst_missed[pattern]++;
        fail($sformatf("burst %s: demand to idle port %0d slot %0d accepted at cycle %0d got no first grant",
                       burst_name(pattern), port, slot, accepted));
        return -1;
      end
      burst_count[pattern]++;
      if (latency > burst_worst[pattern]) begin
        burst_worst[pattern]       = latency;
        burst_worst_port[pattern]  = port;
        burst_worst_slot[pattern]  = slot;
        burst_worst_start[pattern] = accepted;
      end
      return latency;
    endfunction

    task burst_wait_until(longint start, int pattern);
      if (cycle > start)
        fail($sformatf("burst %s: round due at cycle %0d started late", burst_name(pattern), start));
      while (cycle < start)
        tick();
    endtask

    task burst_accept_check(int pattern, int bank);
      tick();
      if (!inputs_empty()) begin
        fail($sformatf("burst %s: the eight events of bank %0d were not accepted in one cycle",
                       burst_name(pattern), bank));
        wait_accepted();
      end
    endtask

    // Pattern (a) or (c) on every bank, bank b in cycle start + b, the
    // demand on input `position`
    task burst_round_lane(int pattern, int position, longint start);
      int     port [8];
      int     slot [8];
      bit     armed [8];
      longint accepted [8];
      burst_wait_until(start, pattern);
      for (int bank = 0; bank < 8; bank++) begin
        int lane;
        int other;
        lane  = (bank + position) % 4;
        other = burst_other_port(bank, lane);
        port[bank] = burst_demand_port(bank, lane);
        slot[bank] = burst_slot(port[bank]);
        if (port_requested[other] == 0)
          fail($sformatf("burst %s: port %0d has no units requested", burst_name(pattern), other));
        for (int index = 0; index < 8; index++)
          if (index == position)
            send(index, demand_word(port[bank], slot[bank], 1));
          else
            send(index, burst_lane_event(bank, lane, (index - position + 8) % 8));
        accepted[bank] = cycle;
        burst_accept_check(pattern, bank);
        armed[bank] = burst_armed(pattern, port[bank], slot[bank], accepted[bank]);
      end
      while (cycle < start + BURST_COLLECT)
        tick();
      for (int bank = 0; bank < 8; bank++) begin
        int latency;
        if (!armed[bank])
          continue;
        latency = burst_latency(pattern, port[bank], slot[bank], accepted[bank]);
        if (latency >= 0 && latency != LATENCY_LONE) begin
          burst_missed[pattern]++;
          fail($sformatf("burst %s: demand to idle port %0d on input %0d got its first grant after %0d cycles, expected %0d",
                         burst_name(pattern), port[bank], position, latency, LATENCY_LONE));
        end
      end
    endtask

    // Pattern (b) on every bank, bank b in cycle start + b: input i demands
    // on local port (i + round) mod 8
    task burst_round_bank(int pattern, int round, longint start);
      int     slot [8][8];
      bit     armed [8][8];
      longint accepted [8];
      burst_wait_until(start, pattern);
      for (int bank = 0; bank < 8; bank++) begin
        for (int index = 0; index < 8; index++) begin
          int port;
          port = 8 * bank + (index + round) % 8;
          slot[bank][index] = burst_slot(port);
          send(index, demand_word(port, slot[bank][index], 1));
        end
        accepted[bank] = cycle;
        burst_accept_check(pattern, bank);
        for (int index = 0; index < 8; index++)
          armed[bank][index] = burst_armed(pattern, 8 * bank + (index + round) % 8, slot[bank][index],
                                           accepted[bank]);
      end
      while (cycle < start + BURST_COLLECT)
        tick();
      for (int bank = 0; bank < 8; bank++) begin
        bit [LATENCY_BOUND:0] seen;
        seen = '0;
        for (int index = 0; index < 8; index++) begin
          int port;
          int latency;
          if (!armed[bank][index])
            continue;
          port    = 8 * bank + (index + round) % 8;
          latency = burst_latency(pattern, port, slot[bank][index], accepted[bank]);
          if (latency < 0)
            continue;
          if (latency < LATENCY_LONE || latency > LATENCY_LONE + 7 || seen[latency]) begin
            burst_missed[pattern]++;
            fail($sformatf("burst %s: demand to idle port %0d on input %0d got its first grant after %0d cycles, expected one of %0d to %0d each once",
                           burst_name(pattern), port, index, latency, LATENCY_LONE, LATENCY_LONE + 7));
          end else begin
            seen[latency] = 1'b1;
          end
        end
      end
    endtask

    // Withheld priority on lane (b + round) mod 4 of every bank b. Two lone
    // events on input 7, a first-grant demand and a return, leave both
    // pointers of the lane at input 7. Then, in cycle start + 16 + 2b, inputs
    // 2 to 7 demand one unit each of the lane's two idle ports, and inputs 0
    // and 1 send the lane a return and an echo; in the next cycle inputs 2
    // to 7 demand once more. The twelve demands go in input order, one per
    // cycle, until FIRST_RUN of them have been taken with the return and the
    // echo waiting. The event pointer then takes the return of input 0,
    // which gives the priority back for the last four demands.
    localparam int WITHHELD_CASE    = 16;
    localparam int WITHHELD_COLLECT = 36;

    // Rounds 57 cycles apart step the case by 25 cycles of the claim period,
    // so 32 rounds take every phase once
    localparam int WITHHELD_SPACING = 57;

    int withheld_count;
    int withheld_missed;

    // Latencies of the two waves from the lane dispatch model, which also
    // takes a scrub forced while the priority is withheld
    int withheld_expected [8][2][8];

    function void withheld_model(int bank, longint accepted);
      int heads [2][8];
      int last;
      model_clear();
      void'(model_head(accepted + 3, 0, 1'b0, 0));
      void'(model_head(accepted + 3, 1, 1'b0, 0));
      for (int wave = 0; wave < 2; wave++)
        for (int index = 2; index < 8; index++)
          heads[wave][index] = model_head(accepted + 3 + wave, index, 1'b1, 0);
      lane_model(accepted - 8, accepted + WITHHELD_COLLECT);
      last = 0;
      for (int wave = 0; wave < 2; wave++)
        for (int index = 2; index < 8; index++) begin
          withheld_expected[bank][wave][index] = int'(model_taken[heads[wave][index]] - accepted - wave) +
                                                 LATENCY_LONE - 3;
          last = max_int(last, withheld_expected[bank][wave][index] + wave);
        end
      if (last <= LATENCY_LONE + 11)
        fail($sformatf("withheld priority: the lane model takes the twelve demands of bank %0d accepted at cycle %0d without a withheld cycle",
                       bank, accepted));
    endfunction

    task burst_withheld_round(int round, longint start);
      int     lane [8];
      int     slot [8][2][8];
      longint accepted [8];
      if (cycle > start)
        fail($sformatf("withheld priority: round due at cycle %0d started late", start));
      while (cycle < start)
        tick();

      // Pointers at input 7
      for (int bank = 0; bank < 8; bank++) begin
        int port;
        lane[bank] = (bank + round) % 4;
        port = 8 * bank + 2 * lane[bank] + round % 2;
        send(7, demand_word(port, burst_slot(port), 1));
      end
      for (int bank = 0; bank < 8; bank++)
        send(7, event_word(KIND_LANDED, 8 * bank + 2 * lane[bank], FILLER_SLOT, 0, 0, 1));

      // The bench arms only the first demand of a port in a cycle, so every
      // demand is armed here at its acceptance
      for (int bank = 0; bank < 8; bank++) begin
        int base;
        base = 8 * bank + 2 * lane[bank];
        while (cycle < start + WITHHELD_CASE + 2 * bank)
          tick();
        for (int port = base; port < base + 2; port++)
          if (port_requested[port] != 0 ||
              port_outstanding[port] + 12 * credit_size_effective(cfg_credit_size) > cfg_capacity)
            fail($sformatf("withheld priority: port %0d is not idle", port));
        accepted[bank] = cycle;
        withheld_model(bank, accepted[bank]);
        for (int wave = 0; wave < 2; wave++) begin
          for (int index = 2; index < 8; index++) begin
            slot[bank][wave][index] = burst_slot(base + index % 2);
            send(index, demand_word(base + index % 2, slot[bank][wave][index], 1));
          end
          if (wave == 0) begin
            send(0, event_word(KIND_LANDED, base, FILLER_SLOT, 0, 0, 1));
            send(1, event_word(KIND_ECHO, base + 1, BURST_ECHO_SLOT, 6, 2, 0));
          end
          tick();
          if (!inputs_empty()) begin
            fail($sformatf("withheld priority: the events of bank %0d were not accepted in one cycle", bank));
            wait_accepted();
          end
          for (int index = 2; index < 8; index++) begin
            latency_armed[base + index % 2][slot[bank][wave][index]] = 1'b1;
            latency_start[base + index % 2][slot[bank][wave][index]] = accepted[bank] + wave;
            latency_last[base + index % 2][slot[bank][wave][index]]  = -1;
          end
        end
      end
      while (cycle < start + WITHHELD_CASE + WITHHELD_COLLECT)
        tick();

      for (int bank = 0; bank < 8; bank++)
        for (int wave = 0; wave < 2; wave++)
          for (int index = 2; index < 8; index++) begin
            int port;
            int latency;
            port    = 8 * bank + 2 * lane[bank] + index % 2;
            latency = latency_last[port][slot[bank][wave][index]];
            withheld_count++;
            if (latency != withheld_expected[bank][wave][index]) begin
              withheld_missed++;
              fail($sformatf("withheld priority: demand to idle port %0d on input %0d accepted at cycle %0d got its first grant after %0d cycles, expected %0d",
                             port, index, accepted[bank] + wave, latency, withheld_expected[bank][wave][index]));
            end
          end
    endtask

    // =======================================================================
    // Incast cases
    // =======================================================================

    // Eight demands accepted in one cycle to one idle port, one on each
    // input, in five sizes and five lane states, at every bank. Each case is
    // planned cycle by cycle, and its lane is replayed by a dispatch model
    // of the rules of the lane pipeline. The eight must get 7 to 14 cycles,
    // one in each. A forced operation is seen through the first grant of a
    // demand that becomes a head right after the eight (the follow-up), or
    // through the first picked grant of the lane after them.
    localparam int INCAST_SIZES   = 5;
    localparam int SIZE_ONE       = 0;
    localparam int SIZE_CREDIT    = 1;
    localparam int SIZE_TWICE     = 2;
    localparam int SIZE_LARGEST   = 3;
    localparam int SIZE_MIX       = 4;

    localparam int INCAST_STATES  = 5;
    localparam int STATE_IDLE     = 0;
    localparam int STATE_BUSY     = 1;
    localparam int STATE_SCRUB    = 2;
    localparam int STATE_PICK     = 3;
    localparam int STATE_BOTH     = 4;

    localparam int INCAST_CASES   = 64;
    localparam int INCAST_COLLECT = 40;
    localparam int FOLLOW_DELAY   = 8;

    // The forced pick is set up so that it is forced when the eight become
    // heads, H. Unswept, H is 20 cycles after a claim edge, outside the wait
    // of every claim.
    localparam int PICK_HEAD_PHASE = 20;

    // Picked grants of other lanes of the bank share the merge's round robin
    // with the lane's own, so where they run beside a case its first picked
    // grant may leave up to three cycles late. Where they wait at the merge
    // through the eight first grants, the merge's exception sends one of
    // them before the follow-up's first grant, one cycle later.
    localparam int MERGE_SHARE = 3;

    // Slots of each busy port, filled to the slot limit, for the picks of a
    // busy batch
    localparam int BUSY_SLOTS = 8;

    // Cases of the batch in flight
    int     case_count;
    int     case_bank [INCAST_CASES];
    int     case_port [INCAST_CASES];
    int     case_other [INCAST_CASES];
    int     case_size [INCAST_CASES];
    int     case_state [INCAST_CASES];
    int     case_tolerance [INCAST_CASES];
    bit     case_one_slot [INCAST_CASES];
    longint case_accepted [INCAST_CASES];
    int     case_slot [INCAST_CASES][8];
    int     case_units [INCAST_CASES][8];
    int     case_follow_port [INCAST_CASES];
    int     case_follow_slot [INCAST_CASES];
    int     case_follow_input [INCAST_CASES];
    int     case_setup_count [INCAST_CASES];
    int     case_lone_input [INCAST_CASES];
    int     case_setup_port [INCAST_CASES][10];
    int     case_setup_slot [INCAST_CASES][10];
    int     case_setup_input [INCAST_CASES][10];
    int     case_setup_units [INCAST_CASES][10];
    longint case_setup_at [INCAST_CASES][10];

    // Planned input events, in the order of their cycles
    longint      plan_at [$];
    int          plan_input [$];
    logic [95:0] plan_word [$];
    int          plan_arm_port [$];
    int          plan_arm_slot [$];
    int          plan_case [$];

    // Results by state and size
    int     incast_count [INCAST_STATES][INCAST_SIZES];
    int     incast_missed [INCAST_STATES][INCAST_SIZES];
    int     incast_min [INCAST_STATES][INCAST_SIZES][8];
    int     incast_max [INCAST_STATES][INCAST_SIZES][8];
    int     incast_worst_latency [INCAST_STATES][INCAST_SIZES];
    int     incast_worst_port [INCAST_STATES][INCAST_SIZES];
    int     incast_worst_slot [INCAST_STATES][INCAST_SIZES];
    longint incast_worst_start [INCAST_STATES][INCAST_SIZES];
    int     incast_phases [INCAST_STATES][INCAST_SIZES];
    bit     incast_phase_seen [INCAST_STATES][INCAST_SIZES][32];
    int     incast_worst;
    int     follow_checked;
    int     follow_delayed;
    int     pick_checked;
    int     scrub_wait_worst;
    int     pick_wait_worst;
    int     incast_next_slot [64];
    int     lone_count;
    int     lone_missed;
    int     lone_worst [8][4];

    function string size_name(int kind);
      case (kind)
        SIZE_ONE:     return "1 unit";
        SIZE_CREDIT:  return "CREDIT_SIZE";
        SIZE_TWICE:   return "twice CREDIT_SIZE";
        SIZE_LARGEST: return "1,023 units";
        default:      return "mix";
      endcase
    endfunction

    function string case_label(int number);
      string label;
      label = $sformatf("incast %s, %s, bank %0d lane %0d", state_name(case_state[number]),
                        size_name(case_size[number]), case_bank[number], (case_port[number] % 8) / 2);
      if (case_lone_input[number] >= 0)
        label = {label, $sformatf(" after a lone demand on input %0d", case_lone_input[number])};
      return label;
    endfunction

    function string state_name(int state);
      case (state)
        STATE_IDLE:  return "idle lane";
        STATE_BUSY:  return "other port busy";
        STATE_SCRUB: return "forced scrub";
        STATE_PICK:  return "forced pick";
        default:     return "forced scrub and pick";
      endcase
    endfunction

    function int incast_units(int kind, int index);
      int size;
      size = credit_size_effective(cfg_credit_size);
      if (kind == SIZE_MIX)
        case (index)
          0, 5:    kind = SIZE_ONE;
          1, 7:    kind = SIZE_CREDIT;
          2, 4:    kind = SIZE_TWICE;
          default: kind = SIZE_LARGEST;
        endcase
      case (kind)
        SIZE_ONE:    return 1;
        SIZE_CREDIT: return size;
        SIZE_TWICE:  return 2 * size;
        default:     return SLOT_LIMIT_UNITS;
      endcase
    endfunction

    // Picked grants that a demand leaves after its first grant
    function int remainder_picks(int units);
      int size;
      size = credit_size_effective(cfg_credit_size);
      return (units > size) ? (units - size + size - 1) / size : 0;
    endfunction

    // A fresh slot below the filler slots. It counts as pending from here
    // on, so that one plan never hands it out twice.
    function int incast_slot(int port);
      for (int step = 0; step < FILLER_SLOT; step++) begin
        int slot;
        slot = incast_next_slot[port];
        incast_next_slot[port] = (slot + 1) % FILLER_SLOT;
        if (slot != BURST_ECHO_SLOT && requested[port][slot] == 0 && outstanding[port][slot] == 0 &&
            !demand_pending[port][slot] && !latency_armed[port][slot]) begin
          demand_pending[port][slot] = 1'b1;
          return slot;
        end
      end
      fail($sformatf("incast: port %0d has no fresh slot left", port));
      return 0;
    endfunction

    function longint claim_edge(int period);
      return reset_edge() + CLAIM_EDGE + longint'(CLAIM_PERIOD) * period;
    endfunction

    // First claim edge at or after the given cycle
    function longint claim_after(longint at);
      int period;
      period = 0;
      while (claim_edge(period) < at)
        period++;
      return claim_edge(period);
    endfunction

    // -----------------------------------------------------------------------
    // Plan
    // -----------------------------------------------------------------------

    function void plan_send(longint at, int input_index, logic [95:0] word, int arm_port, int arm_slot,
                            int number);
      int position;
      position = plan_at.size();
      while (position > 0 && plan_at[position - 1] > at)
        position--;
      plan_at.insert(position, at);
      plan_input.insert(position, input_index);
      plan_word.insert(position, word);
      plan_arm_port.insert(position, arm_port);
      plan_arm_slot.insert(position, arm_slot);
      plan_case.insert(position, number);
    endfunction

    // The eight of one case, with the follow-up where the case has one
    function int incast_add(int bank, int port, int size_kind, int state, longint accepted, bit follow_other,
                            bit follow_own, bit pointer = 1'b0, bit one_slot = 1'b0);
      int number;
      number = case_count;
      if (number >= INCAST_CASES) begin
        fail("incast: too many cases in one batch");
        return 0;
      end
      case_count++;
      case_bank[number]        = bank;
      case_port[number]        = port;
      case_other[number]       = port ^ 1;
      case_size[number]        = size_kind;
      case_state[number]       = state;
      case_tolerance[number]   = 0;
      case_one_slot[number]    = 1'b0;
      case_accepted[number]    = accepted;
      case_setup_count[number] = 0;
      case_lone_input[number]  = -1;
      case_follow_port[number] = -1;
      for (int index = 0; index < 8; index++) begin
        if (one_slot && index > 0)
          case_slot[number][index] = case_slot[number][0];
        else
          case_slot[number][index] = pointer ? pointer_slot(index) : incast_slot(port);
        case_units[number][index] = incast_units(size_kind, index);
        plan_send(accepted, index, demand_word(port, case_slot[number][index], case_units[number][index]), port,
                  case_slot[number][index], (index == 0) ? number : -1);
      end

      // A follow-up to the incast port only where the eight leave no ready
      // slot there, otherwise to the other port of the lane where it is idle
      if (follow_own && size_kind != SIZE_TWICE && size_kind != SIZE_LARGEST && size_kind != SIZE_MIX)
        case_follow_port[number] = port;
      else if (follow_other)
        case_follow_port[number] = port ^ 1;
      if (case_follow_port[number] >= 0) begin
        case_follow_input[number] = bank % 8;
        case_follow_slot[number]  = incast_slot(case_follow_port[number]);
        plan_send(accepted + FOLLOW_DELAY, case_follow_input[number],
                  demand_word(case_follow_port[number], case_follow_slot[number], 1), case_follow_port[number],
                  case_follow_slot[number], -1);
      end
      return number;
    endfunction

    function void setup_event(int number, longint at, int input_index, int port, int slot, int units);
      int step;
      step = case_setup_count[number];
      case_setup_count[number]++;
      case_setup_at[number][step]    = at;
      case_setup_input[number][step] = input_index;
      case_setup_port[number][step]  = port;
      case_setup_slot[number][step]  = slot;
      case_setup_units[number][step] = units;
      if (units > 0)
        plan_send(at, input_index, demand_word(port, slot, units), port, slot, -1);
      else
        plan_send(at, input_index, event_word(KIND_LANDED, port, slot, 0, 0, 1), -1, 0, -1);
    endfunction

    // Forced scrub: one-unit first-grant demands to the other port keep the
    // lane from scrubbing in the `count` cycles before H
    function void setup_scrub(int number, int count);
      for (int index = 0; index < count; index++)
        setup_event(number, case_accepted[number] - count + index, index, case_other[number],
                    incast_slot(case_other[number]), 1);
    endfunction

    // Forced pick: a demand of twice CREDIT_SIZE to the other port in H-10
    // leaves a ready slot that the pick sees from H-7, and returns taken by
    // rule 4 in H-9 to H-1 keep it from being picked. Where a claim edge
    // falls at H-10 or H-11, its scrub is forced within the set-up and takes
    // the place of the last return, which would otherwise stand ahead of
    // one of the eight in its input's queue.
    function void setup_pick(int number);
      longint accepted;
      int     phase;
      int     returns;
      accepted = case_accepted[number];
      phase    = int'((accepted + 3 - claim_edge(0)) % CLAIM_PERIOD);
      returns  = (phase == 10 || phase == 11) ? 8 : 9;
      setup_event(number, accepted - 10, 7, case_other[number], incast_slot(case_other[number]),
                  2 * credit_size_effective(cfg_credit_size));
      for (int step = 0; step < returns; step++)
        setup_event(number, accepted - 9 + step, step % 8, case_other[number], FILLER_SLOT, 0);
    endfunction

    // Twice CREDIT_SIZE with the slot pointer placed as in the case worked
    // by hand under the earlier rule, where the later demands went to the
    // pick and the pick passed the last demand's slot before its ready bit
    // showed. A demand of twice CREDIT_SIZE on input 7, first granted and
    // then picked, leaves the slot pointer at POINTER_SLOT and the
    // first-grant pointer at input 7, and a return on input 7 leaves the
    // event pointer there. The eight of bank 0 are dispatched two cycles
    // after a claim edge.
    localparam int POINTER_SLOT = 88;

    function int pointer_slot(int index);
      case (index)
        0, 1, 2: return POINTER_SLOT + 3 + index;
        3:       return POINTER_SLOT + 1;
        7:       return POINTER_SLOT + 2;
        default: return POINTER_SLOT + 2 + index;
      endcase
    endfunction

    // Eight demands of 1,023 units to one slot: the later seven are cut to
    // nothing by the slot limit and still take a first grant each from the
    // units that the slot asks for
    task batch_one_slot();
      longint start;
      start = cycle + 12;
      for (int bank = 0; bank < 8; bank++) begin
        int port;
        int number;
        port   = 8 * bank + 2 * ((bank + 1) % 4) + bank % 2;
        number = incast_add(bank, port, SIZE_LARGEST, STATE_IDLE, start + BANK_SPACING * bank, 1'b0, 1'b0,
                            1'b0, 1'b1);
        case_one_slot[number] = 1'b1;
        one_slot_port[bank]   = port;
        one_slot_slot[bank]   = case_slot[number][0];
      end
      batch_run();
      for (int bank = 0; bank < 8; bank++)
        one_slot_port[bank] = -1;
      batch_clear(RESET_CAPACITY);
    endtask

    task batch_pointer();
      longint start;
      start = claim_after(cycle + 80) - 1;
      for (int bank = 0; bank < 8; bank++) begin
        int     port;
        int     number;
        longint accepted;
        port     = 8 * bank + 2 * (bank % 4) + bank / 4;
        accepted = start + BANK_SPACING * bank;
        for (int slot = POINTER_SLOT; slot <= POINTER_SLOT + 9; slot++)
          if (requested[port][slot] != 0 || outstanding[port][slot] != 0 || demand_pending[port][slot])
            fail($sformatf("incast with the slot pointer: port %0d slot %0d is not fresh", port, slot));
        number = incast_add(bank, port, SIZE_TWICE, STATE_IDLE, accepted, 1'b0, 1'b0, 1'b1);
        case_tolerance[number] = MERGE_SHARE;
        setup_event(number, start - 60 + 2 * bank, 7, port, POINTER_SLOT,
                    2 * credit_size_effective(cfg_credit_size));
        setup_event(number, start - 59 + 2 * bank, 7, port, FILLER_SLOT, 0);
      end
      batch_run();
      batch_clear(RESET_CAPACITY);
    endtask

    // Sends every planned event in its cycle, checks that it was accepted
    // there and arms the latency of the planned demands at the acceptance
    task plan_run();
      while (plan_at.size() != 0) begin
        int count;
        if (plan_at[0] < cycle)
          fail($sformatf("incast: event planned for cycle %0d sent late", plan_at[0]));
        while (cycle < plan_at[0])
          tick();
        count = 0;
        while (count < plan_at.size() && plan_at[count] <= cycle)
          count++;
        for (int item = 0; item < count; item++) begin
          if (plan_case[item] >= 0)
            incast_idle_check(plan_case[item]);
          if (input_queue[plan_input[item]].size() != 0)
            fail($sformatf("incast: input %0d still holds an event in cycle %0d", plan_input[item], cycle));
          send(plan_input[item], plan_word[item]);
        end
        tick();
        for (int item = 0; item < count; item++) begin
          if (input_queue[plan_input[item]].size() != 0) begin
            fail($sformatf("incast: event on input %0d planned for cycle %0d not accepted in it",
                           plan_input[item], cycle - 1));
            wait_accepted();
          end
          if (plan_arm_port[item] >= 0) begin
            latency_armed[plan_arm_port[item]][plan_arm_slot[item]] = 1'b1;
            latency_start[plan_arm_port[item]][plan_arm_slot[item]] = plan_at[item];
            latency_last[plan_arm_port[item]][plan_arm_slot[item]]  = -1;
          end
        end
        repeat (count) begin
          void'(plan_at.pop_front());
          void'(plan_input.pop_front());
          void'(plan_word.pop_front());
          void'(plan_arm_port.pop_front());
          void'(plan_arm_slot.pop_front());
          void'(plan_case.pop_front());
        end
      end
    endtask

    // In the cycle of the eight: the port idle with room for a first grant
    // of each
    function void incast_idle_check(int number);
      int port;
      port = case_port[number];
      if (port_requested[port] != 0 ||
          port_outstanding[port] + 8 * credit_size_effective(cfg_credit_size) > cfg_capacity)
        fail($sformatf("incast %s, %s: port %0d is not idle with room for eight first grants (requested %0d, outstanding %0d, capacity %0d)",
                       state_name(case_state[number]), size_name(case_size[number]), port,
                       port_requested[port], port_outstanding[port], cfg_capacity));
    endfunction

    // -----------------------------------------------------------------------
    // Lane dispatch model
    // -----------------------------------------------------------------------

    // Heads in the order in which each input presents them. A head of the
    // first-grant class is taken as a first-grant demand whenever rule 1
    // applies; the model assumes pool room and a free first-grant entry,
    // which the cases provide. A source of picks is usable from its cycle,
    // for a number of picks or, at -1, without end.
    longint model_from [$];
    int     model_input [$];
    bit     model_first [$];
    int     model_picks [$];
    longint model_taken [$];
    longint source_from [$];
    int     source_left [$];
    longint model_pick_cycles [$];
    longint model_forced_cycles [$];
    longint model_forced_from [$];
    int     model_scrub_wait;
    int     model_pick_wait;

    function void model_clear();
      model_from.delete();
      model_input.delete();
      model_first.delete();
      model_picks.delete();
      model_taken.delete();
      source_from.delete();
      source_left.delete();
      model_pick_cycles.delete();
      model_forced_cycles.delete();
      model_forced_from.delete();
      model_scrub_wait = 0;
      model_pick_wait  = 0;
    endfunction

    function int model_head(longint from, int input_index, bit first, int picks);
      model_from.push_back(from);
      model_input.push_back(input_index);
      model_first.push_back(first);
      model_picks.push_back(picks);
      model_taken.push_back(-1);
      return model_from.size() - 1;
    endfunction

    function void model_take(int head, longint at);
      model_taken[head] = at;
      if (model_first[head] && model_picks[head] > 0) begin
        source_from.push_back(at + 3);
        source_left.push_back(model_picks[head]);
      end
    endfunction

    function void model_pick(longint at);
      int chosen;
      chosen = -1;
      for (int source = 0; source < source_from.size(); source++)
        if (source_from[source] <= at && source_left[source] != 0 && (chosen < 0 || source_left[source] > 0))
          chosen = source;
      if (chosen >= 0 && source_left[chosen] > 0)
        source_left[chosen]--;
      model_pick_cycles.push_back(at);
    endfunction

    function int model_round_robin(int pointer, bit candidates [8]);
      for (int step = 1; step <= 8; step++)
        if (candidates[(pointer + step) % 8])
          return (pointer + step) % 8;
      return -1;
    endfunction

    function void lane_model(longint first_cycle, longint last_cycle);
      int     run;
      int     first_pointer;
      int     event_pointer;
      int     streak;
      bit     claim_waits;
      longint claim;
      run           = 0;
      first_pointer = 7;
      event_pointer = 7;
      streak        = 0;
      claim_waits   = 1'b0;
      claim         = 0;
      for (longint at = first_cycle; at <= last_cycle; at++) begin
        int head [8];
        bit seen [8];
        bit first_heads [8];
        bit any_heads [8];
        int present;
        int chosen;
        bit possible;
        bit picked;
        bit scrub_forced;
        bit pick_forced;

        // Claim raised at the edge that starts the cycle
        if (at - 1 >= reset_edge() + CLAIM_EDGE && (at - 1 - reset_edge() - CLAIM_EDGE) % CLAIM_PERIOD == 0) begin
          claim       = at - 1;
          claim_waits = 1'b1;
        end

        // Queue heads
        present = 0;
        for (int index = 0; index < 8; index++) begin
          head[index]        = -1;
          seen[index]        = 1'b0;
          first_heads[index] = 1'b0;
          any_heads[index]   = 1'b0;
        end
        for (int item = 0; item < model_from.size(); item++) begin
          int index;
          index = model_input[item];
          if (model_taken[item] >= 0 || seen[index])
            continue;
          seen[index] = 1'b1;
          if (model_from[item] <= at) begin
            head[index]        = item;
            any_heads[index]   = 1'b1;
            first_heads[index] = model_first[item];
            present++;
          end
        end

        possible = 1'b0;
        for (int source = 0; source < source_from.size(); source++)
          if (source_from[source] <= at && source_left[source] != 0)
            possible = 1'b1;
        scrub_forced = claim_waits && at >= claim + CLAIM_WAIT + 1;
        pick_forced  = possible && streak >= PICK_WAIT;
        picked       = 1'b0;

        // Rules 1 to 6
        chosen = (run < FIRST_RUN) ? model_round_robin(first_pointer, first_heads) : -1;
        if (chosen >= 0) begin
          model_take(head[chosen], at);
          first_pointer = chosen;
          if (present > 1 || scrub_forced || pick_forced)
            run++;
        end else if (scrub_forced) begin
          model_scrub_wait = max_int(model_scrub_wait, int'(at - claim - 1));
          claim_waits = 1'b0;
          model_forced_cycles.push_back(at);
          model_forced_from.push_back(claim + CLAIM_WAIT + 1);
        end else if (pick_forced) begin
          model_pick_wait = max_int(model_pick_wait, streak);
          model_pick(at);
          model_forced_cycles.push_back(at);
          model_forced_from.push_back(at - streak + PICK_WAIT);
          picked = 1'b1;
        end else if (present > 0) begin
          chosen = model_round_robin(event_pointer, any_heads);
          model_take(head[chosen], at);
          event_pointer = chosen;
          run = 0;
        end else if (possible) begin
          model_pick_wait = max_int(model_pick_wait, streak);
          model_pick(at);
          picked = 1'b1;
          run = 0;
        end else begin
          if (claim_waits)
            model_scrub_wait = max_int(model_scrub_wait, int'(at - claim - 1));
          claim_waits = 1'b0;
          run = 0;
        end
        streak = (possible && !picked) ? streak + 1 : 0;
      end
    endfunction

    // -----------------------------------------------------------------------
    // Check of one case
    // -----------------------------------------------------------------------

    function void incast_check(int number);
      int     state;
      int     size_kind;
      int     bank;
      int     port;
      int     lane;
      int     phase;
      int     eight [8];
      int     follow;
      int     setups [10];
      longint accepted;
      longint first_cycle;
      longint head_cycle;
      longint model_pick_out;
      longint seen_pick_out;
      bit     [LATENCY_BOUND:0] taken_latency;
      bit     failed;
      state     = case_state[number];
      size_kind = case_size[number];
      bank      = case_bank[number];
      port      = case_port[number];
      lane      = port / 2;
      accepted  = case_accepted[number];
      head_cycle = accepted + 3;
      phase     = int'((head_cycle - claim_edge(0)) % CLAIM_PERIOD);
      failed    = 1'b0;

      // Model, from a cycle in which the lane was idle or busy as set up
      model_clear();
      first_cycle = accepted - 64;
      for (int step = 0; step < case_setup_count[number]; step++)
        if (case_setup_at[number][step] < first_cycle + 8)
          first_cycle = case_setup_at[number][step] - 8;
      if (state == STATE_BUSY) begin
        source_from.push_back(first_cycle);
        source_left.push_back(-1);
      end
      for (int step = 0; step < case_setup_count[number]; step++)
        setups[step] = model_head(case_setup_at[number][step] + 3, case_setup_input[number][step],
                                  case_setup_units[number][step] > 0,
                                  remainder_picks(case_setup_units[number][step]));
      for (int index = 0; index < 8; index++)
        eight[index] = model_head(head_cycle, index, 1'b1, remainder_picks(case_units[number][index]));
      follow = -1;
      if (case_follow_port[number] >= 0)
        follow = model_head(accepted + FOLLOW_DELAY + 3, case_follow_input[number], 1'b1, 0);
      lane_model(first_cycle, accepted + INCAST_COLLECT);

      // The specification's figures in the model: the eight in consecutive
      // cycles from H, every operation forced while they wait taken in the
      // two cycles after them, and both waits within their bounds
      taken_latency = '0;
      for (int index = 0; index < 8; index++) begin
        int latency;
        latency = int'(model_taken[eight[index]] - accepted) + LATENCY_LONE - 3;
        if (latency >= LATENCY_LONE && latency <= LATENCY_BOUND)
          taken_latency[latency] = 1'b1;
      end
      if (taken_latency[LATENCY_BOUND:LATENCY_LONE] != '1)
        fail($sformatf("%s: the lane model takes the eight of port %0d accepted at cycle %0d in other cycles than H to H+7",
                       case_label(number), port, accepted));
      foreach (model_forced_cycles[item])
        if (model_forced_from[item] <= head_cycle + 7 && model_forced_cycles[item] > head_cycle + 9)
          fail($sformatf("%s: the lane model takes a forced operation %0d cycles after H, not in the two cycles after the eight",
                         case_label(number), model_forced_cycles[item] - head_cycle));
      if (model_scrub_wait > FORCED_WAIT_BOUND || model_pick_wait > FORCED_WAIT_BOUND)
        fail($sformatf("%s: the lane model lets a scrub wait %0d cycles and a pick %0d, bound %0d",
                       case_label(number), model_scrub_wait, model_pick_wait,
                       FORCED_WAIT_BOUND));
      scrub_wait_worst = max_int(scrub_wait_worst, model_scrub_wait);
      pick_wait_worst  = max_int(pick_wait_worst, model_pick_wait);

      // The eight, or for one slot its eight grants
      taken_latency = '0;
      if (case_one_slot[number]) begin
        int slot;
        slot = case_slot[number][0];
        latency_last[port][slot] = -1;
        for (int item = 0; item < 8 && item < one_slot_out[bank].size(); item++) begin
          int latency;
          latency = int'(one_slot_out[bank][item] - accepted);
          incast_count[state][size_kind]++;
          incast_min[state][size_kind][bank] = min_int(incast_min[state][size_kind][bank], latency);
          incast_max[state][size_kind][bank] = max_int(incast_max[state][size_kind][bank], latency);
          incast_worst = max_int(incast_worst, latency);
          if (latency < LATENCY_LONE || latency > LATENCY_BOUND || taken_latency[latency]) begin
            failed = 1'b1;
            fail($sformatf("incast to one slot: grant of port %0d slot %0d after %0d cycles, expected one in each cycle from %0d to %0d",
                           port, slot, latency, LATENCY_LONE, LATENCY_BOUND));
          end else begin
            taken_latency[latency] = 1'b1;
          end
        end
        if (taken_latency[LATENCY_BOUND:LATENCY_LONE] != '1) begin
          failed = 1'b1;
          fail($sformatf("incast to one slot: port %0d slot %0d accepted at cycle %0d has grants after %b (cycles %0d down to %0d)",
                         port, slot, accepted, taken_latency[LATENCY_BOUND:LATENCY_LONE], LATENCY_BOUND,
                         LATENCY_LONE));
        end
        one_slot_out[bank].delete();
      end
      for (int index = 0; index < 8 && !case_one_slot[number]; index++) begin
        int slot;
        int latency;
        slot    = case_slot[number][index];
        latency = latency_last[port][slot];
        latency_last[port][slot] = -1;
        if (latency < 0) begin
          failed = 1'b1;
          fail($sformatf("%s: demand to port %0d slot %0d on input %0d accepted at cycle %0d got no first grant",
                         case_label(number), port, slot, index, accepted));
          continue;
        end
        incast_count[state][size_kind]++;
        if (case_lone_input[number] >= 0) begin
          lone_count++;
          lone_worst[case_lone_input[number]][(port % 8) / 2] =
            max_int(lone_worst[case_lone_input[number]][(port % 8) / 2], latency);
        end
        incast_min[state][size_kind][bank] = min_int(incast_min[state][size_kind][bank], latency);
        if (latency > incast_max[state][size_kind][bank])
          incast_max[state][size_kind][bank] = latency;
        incast_worst = max_int(incast_worst, latency);
        if (incast_worst_port[state][size_kind] < 0 || latency > incast_worst_latency[state][size_kind]) begin
          incast_worst_latency[state][size_kind] = latency;
          incast_worst_port[state][size_kind]    = port;
          incast_worst_slot[state][size_kind]    = slot;
          incast_worst_start[state][size_kind]   = accepted;
        end
        if (latency < LATENCY_LONE || latency > LATENCY_BOUND || taken_latency[latency]) begin
          failed = 1'b1;
          fail($sformatf("%s: demand of %0d units to idle port %0d slot %0d on input %0d accepted at cycle %0d got its first grant after %0d cycles, expected one of %0d to %0d each once",
                         case_label(number), case_units[number][index], port, slot, index,
                         accepted, latency, LATENCY_LONE, LATENCY_BOUND));
        end else begin
          taken_latency[latency] = 1'b1;
        end
      end

      // The set-up held
      for (int step = 0; step < case_setup_count[number]; step++) begin
        int other;
        int slot;
        int expected;
        if (case_setup_units[number][step] == 0)
          continue;
        other    = case_setup_port[number][step];
        slot     = case_setup_slot[number][step];
        expected = int'(model_taken[setups[step]] - case_setup_at[number][step]) + LATENCY_LONE - 3;
        if (latency_last[other][slot] != expected) begin
          failed = 1'b1;
          fail($sformatf("%s: set-up demand to port %0d slot %0d accepted at cycle %0d got its first grant after %0d cycles, expected %0d, so the lane did not reach the state",
                         case_label(number), other, slot, case_setup_at[number][step],
                         latency_last[other][slot], expected));
        end
        latency_last[other][slot] = -1;
      end

      // Follow-up: a head from H+8, taken after the forced operations
      if (follow >= 0) begin
        int expected;
        int latency;
        expected = int'(model_taken[follow] - accepted - FOLLOW_DELAY) + LATENCY_LONE - 3;
        latency  = latency_last[case_follow_port[number]][case_follow_slot[number]];
        latency_last[case_follow_port[number]][case_follow_slot[number]] = -1;
        follow_checked++;
        if (expected > LATENCY_LONE)
          follow_delayed++;
        if (latency < expected || latency > expected + ((case_tolerance[number] > 0) ? 1 : 0)) begin
          failed = 1'b1;
          fail($sformatf("%s: follow-up demand to port %0d slot %0d accepted at cycle %0d got its first grant after %0d cycles, expected %0d with %0d forced operations taken before it",
                         case_label(number), case_follow_port[number],
                         case_follow_slot[number], accepted + FOLLOW_DELAY, latency, expected,
                         expected - LATENCY_LONE));
        end
      end

      // First picked grant of the lane after the eight's first grants
      model_pick_out = -1;
      foreach (model_pick_cycles[item])
        if (model_pick_out < 0 && model_pick_cycles[item] >= head_cycle)
          model_pick_out = model_pick_cycles[item] + LATENCY_LONE - 3;
      seen_pick_out = -1;
      foreach (picked_out[lane][item])
        if (seen_pick_out < 0 && picked_out[lane][item] > accepted + LATENCY_BOUND)
          seen_pick_out = picked_out[lane][item];
      if (model_pick_out >= 0 && !case_one_slot[number]) begin
        pick_checked++;
        if (seen_pick_out < model_pick_out || seen_pick_out > model_pick_out + case_tolerance[number]) begin
          failed = 1'b1;
          fail($sformatf("%s: the first picked grant of lane %0d after the eight of port %0d accepted at cycle %0d left at cycle %0d, expected %0d%s",
                         case_label(number), lane % 4, port, accepted, seen_pick_out,
                         model_pick_out,
                         (case_tolerance[number] > 0) ? $sformatf(" to %0d", model_pick_out + case_tolerance[number]) : ""));
        end
      end

      if (failed)
        incast_missed[state][size_kind]++;
      if (failed && case_lone_input[number] >= 0)
        lone_missed++;
      if (!incast_phase_seen[state][size_kind][phase]) begin
        incast_phase_seen[state][size_kind][phase] = 1'b1;
        incast_phases[state][size_kind]++;
      end
    endfunction

    // Runs the plan, waits for the last grants and checks every case
    task batch_run();
      longint last;
      last = 0;
      for (int number = 0; number < case_count; number++)
        last = (case_accepted[number] > last) ? case_accepted[number] : last;
      picked_log_on = 1'b1;
      plan_run();
      while (cycle < last + INCAST_COLLECT)
        tick();
      for (int number = 0; number < case_count; number++)
        incast_check(number);
      case_count    = 0;
      picked_log_on = 1'b0;
      for (int lane = 0; lane < 32; lane++)
        picked_out[lane].delete();
    endtask

    // Every grant returned, and every remainder granted at the largest
    // credit size, so that every port is idle again
    task batch_clear(int capacity);
      bit remainder;
      remainder = (total_requested != 0);
      return_inputs = 8'hFF;
      if (remainder) begin
        write_config(REG_CREDIT_SIZE, SLOT_LIMIT_UNITS);
        write_config(REG_POOL_CAPACITY, 16'hFFFF);
      end
      for (int port = 0; port < 64; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(4000);
      if (remainder)
        write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      if (remainder || capacity != cfg_capacity)
        write_config(REG_POOL_CAPACITY, capacity);
      return_inputs = '0;
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;
    endtask

    // -----------------------------------------------------------------------
    // Batches
    // -----------------------------------------------------------------------

    // Banks 3 cycles apart and rounds 40 apart, so four rounds take every
    // bank and every phase of the claim period, and no follow-up meets the
    // eight of another case on the inputs
    localparam int BANK_SPACING  = 3;
    localparam int ROUND_SPACING = 40;

    // Idle lane. Each round uses another lane of the bank. Picked grants of
    // an earlier round's remainders may still run on another lane.
    task batch_idle(int size_kind);
      longint start;
      start = cycle + 12;
      for (int round = 0; round < 4; round++)
        for (int bank = 0; bank < 8; bank++) begin
          int lane;
          int number;
          lane   = (bank + round) % 4;
          number = incast_add(bank, 8 * bank + 2 * lane + bank % 2, size_kind, STATE_IDLE,
                              start + ROUND_SPACING * round + BANK_SPACING * bank, 1'b1, 1'b1);
          case_tolerance[number] = (size_kind == SIZE_ONE || size_kind == SIZE_CREDIT) ? 0 : MERGE_SHARE;
        end
      batch_run();
      batch_clear(RESET_CAPACITY);
    endtask

    // The other port of lane b mod 4 of every bank b kept busy with picked
    // grants, at the largest capacity. Rounds as in the idle batch, on the
    // same port of the bank throughout, so a size that leaves a remainder
    // comes last: CREDIT_SIZE swept, 1 unit, twice CREDIT_SIZE and 1,023
    // units, or the mix alone.
    task batch_busy(bit mix);
      longint start;
      int     round;
      int     sizes [4];
      int     rounds [4];
      sizes  = mix ? '{SIZE_MIX, SIZE_MIX, SIZE_MIX, SIZE_MIX} : '{SIZE_CREDIT, SIZE_ONE, SIZE_TWICE, SIZE_LARGEST};
      rounds = mix ? '{1, 0, 0, 0} : '{4, 1, 1, 1};
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      for (int bank = 0; bank < 8; bank++) begin
        int other;
        other = burst_other_port(bank, bank % 4);
        for (int slot = 0; slot < BUSY_SLOTS; slot++)
          send(slot, demand_word(other, incast_slot(other), SLOT_LIMIT_UNITS));
      end
      wait_accepted();
      wait_cycles(16);
      start = cycle + 12;
      round = 0;
      foreach (sizes[item])
        for (int repeat_round = 0; repeat_round < rounds[item]; repeat_round++) begin
          for (int bank = 0; bank < 8; bank++) begin
            int number;
            number = incast_add(bank, burst_demand_port(bank, bank % 4), sizes[item], STATE_BUSY,
                                start + ROUND_SPACING * round + BANK_SPACING * bank, 1'b0, 1'b1);
            case_tolerance[number] = 0;
          end
          round++;
        end
      batch_run();
      for (int bank = 0; bank < 8; bank++)
        if (port_requested[burst_other_port(bank, bank % 4)] == 0)
          fail($sformatf("incast %s: port %0d ran out of requested units before the end", state_name(STATE_BUSY),
                         burst_other_port(bank, bank % 4)));
      batch_clear(RESET_CAPACITY);
    endtask

    // Forced scrub, or both: H = C+9-k for a claim edge C, with k = 0 or,
    // swept, k from 0 to 8 over the banks and two rounds. The set-up keeps
    // the lane from scrubbing from C+1 to H-1: one-unit first-grant demands
    // to the other port, or for both the forced pick's set-up. The claim is
    // forced from C+9, during the eight or at H.
    task batch_forced_scrub(int state, int size_kind, int round, bit sweep);
      longint claim;
      claim = claim_after(cycle + 24);
      for (int bank = 0; bank < 8; bank++) begin
        int lane;
        int port;
        int lead;
        int number;
        longint accepted;
        lead     = sweep ? (bank + round) % 9 : 0;
        lane     = (bank + round) % 4;
        port     = 8 * bank + 2 * lane + (bank + round / 4) % 2;
        accepted = claim + CLAIM_PERIOD * bank + CLAIM_WAIT + 1 - lead - 3;
        number   = incast_add(bank, port, size_kind, state, accepted, state == STATE_SCRUB, 1'b1);
        if (state == STATE_SCRUB)
          setup_scrub(number, CLAIM_WAIT - lead);
        else
          setup_pick(number);
      end
      batch_run();
      if (size_kind != SIZE_ONE && size_kind != SIZE_CREDIT)
        batch_clear(RESET_CAPACITY);
    endtask

    // Forced pick. Unswept, H lies 20 cycles after a claim edge at every
    // bank. Swept, banks are 33 cycles apart and rounds start 8 phases
    // apart, so four rounds take every phase; in the phases in which a claim
    // waits through the set-up, the scrub is forced as well, and the model
    // gives that case.
    task batch_forced_pick(int size_kind, int round, bit sweep);
      longint claim;
      claim = claim_after(cycle + 24);
      for (int bank = 0; bank < 8; bank++) begin
        int lane;
        int port;
        longint head;
        lane = (bank + round) % 4;
        port = 8 * bank + 2 * lane + (bank + round / 4) % 2;
        head = sweep ? claim + 8 * round + 33 * bank : claim + CLAIM_PERIOD * bank + PICK_HEAD_PHASE;
        setup_pick(incast_add(bank, port, size_kind, STATE_PICK, head - 3, 1'b0, 1'b1));
      end
      batch_run();
      if (size_kind != SIZE_ONE && size_kind != SIZE_CREDIT)
        batch_clear(RESET_CAPACITY);
    endtask

    // Forced scrub after a lone rule-1 demand. The set-up of the swept
    // forced-scrub batch, cut so that its last one-unit demand goes on input
    // 1, 2 or 4 (lead 6, 5 or 3), is taken by rule 1 in H-1 with no other
    // entry addressed to the lane eligible. That operation starts the count
    // again from none, so the eight go in H to H+7 although the scrub is
    // forced from C+9, during the eight. A count of one left at H would
    // withhold the priority after the seventh, and the forced scrub would
    // then delay the eighth to 15 cycles. The set-up demand sits in entry 0
    // of its input's queue, so the three inputs cover entries 4, 8 and 16 of
    // the lane's 32. Two rounds take each input on every lane.
    localparam int LONE_INPUTS [3] = '{1, 2, 4};

    task batch_lone_restart(int round);
      longint claim;
      claim = claim_after(cycle + 24);
      for (int bank = 0; bank < 8; bank++) begin
        int     lone;
        int     port;
        int     number;
        longint accepted;
        lone     = LONE_INPUTS[((8 * round + bank) / 4) % 3];
        port     = 8 * bank + 2 * (bank % 4) + (bank / 4 + round) % 2;
        accepted = claim + CLAIM_PERIOD * bank + CLAIM_WAIT + 1 - (7 - lone) - 3;
        number   = incast_add(bank, port, SIZE_ONE, STATE_SCRUB, accepted, 1'b1, 1'b1);
        case_lone_input[number] = lone;
        setup_scrub(number, lone + 1);
      end
      batch_run();
    endtask

    task incast_cases();
      int    forced_states [2];
      string swept;
      forced_states = '{STATE_SCRUB, STATE_BOTH};
      case_count       = 0;
      incast_worst     = 0;
      follow_checked   = 0;
      follow_delayed   = 0;
      pick_checked     = 0;
      scrub_wait_worst = 0;
      pick_wait_worst  = 0;
      lone_count       = 0;
      lone_missed      = 0;
      for (int index = 0; index < 8; index++)
        for (int lane = 0; lane < 4; lane++)
          lone_worst[index][lane] = -1;
      for (int state = 0; state < INCAST_STATES; state++)
        for (int kind = 0; kind < INCAST_SIZES; kind++) begin
          incast_count[state][kind]       = 0;
          incast_missed[state][kind]      = 0;
          incast_phases[state][kind]      = 0;
          incast_worst_port[state][kind]  = -1;
          incast_worst_latency[state][kind] = 0;
          for (int phase = 0; phase < 32; phase++)
            incast_phase_seen[state][kind][phase] = 1'b0;
          for (int bank = 0; bank < 8; bank++) begin
            incast_min[state][kind][bank] = 1 << 30;
            incast_max[state][kind][bank] = -1;
          end
        end
      for (int port = 0; port < 64; port++)
        incast_next_slot[port] = 0;
      batch_clear(RESET_CAPACITY);

      // Idle lane, every size swept, and the slot pointer case
      for (int kind = 0; kind < INCAST_SIZES; kind++)
        batch_idle(kind);
      batch_pointer();
      batch_one_slot();

      // Other port busy
      batch_busy(1'b0);
      batch_busy(1'b1);

      // Forced scrub, and both: CREDIT_SIZE over every k, then each size
      foreach (forced_states[item]) begin
        batch_forced_scrub(forced_states[item], SIZE_CREDIT, 0, 1'b1);
        batch_forced_scrub(forced_states[item], SIZE_CREDIT, 1, 1'b1);
        batch_forced_scrub(forced_states[item], SIZE_ONE, 2, 1'b0);
        batch_forced_scrub(forced_states[item], SIZE_TWICE, 3, 1'b0);
        batch_forced_scrub(forced_states[item], SIZE_LARGEST, 4, 1'b0);
        batch_forced_scrub(forced_states[item], SIZE_MIX, 5, 1'b0);
        batch_clear(RESET_CAPACITY);
      end

      // Forced scrub after a lone demand on inputs 1, 2 and 4
      batch_lone_restart(0);
      batch_lone_restart(1);

      // Forced pick: CREDIT_SIZE swept, then each size
      for (int round = 0; round < 4; round++)
        batch_forced_pick(SIZE_CREDIT, round, 1'b1);
      batch_forced_pick(SIZE_ONE, 4, 1'b0);
      batch_forced_pick(SIZE_TWICE, 5, 1'b0);
      batch_forced_pick(SIZE_LARGEST, 6, 1'b0);
      batch_forced_pick(SIZE_MIX, 7, 1'b0);
      batch_clear(RESET_CAPACITY);

      // Results
      swept = "";
      for (int state = 0; state < INCAST_STATES; state++)
        for (int kind = 0; kind < INCAST_SIZES; kind++) begin
          string banks;
          int    low;
          int    high;
          if (incast_count[state][kind] == 0) begin
            fail($sformatf("incast %s, %s measured no demand", state_name(state), size_name(kind)));
            continue;
          end
          banks = "";
          low   = 1 << 30;
          high  = -1;
          for (int bank = 0; bank < 8; bank++) begin
            low   = min_int(low, incast_min[state][kind][bank]);
            high  = max_int(high, incast_max[state][kind][bank]);
            banks = {banks, $sformatf(" %0d-%0d", incast_min[state][kind][bank], incast_max[state][kind][bank])};
            if (incast_max[state][kind][bank] < 0)
              fail($sformatf("incast %s, %s measured no demand at bank %0d", state_name(state), size_name(kind),
                             bank));
          end
          note($sformatf("incast %s, %s: %0d demands, %0d cases failed, first grant after %0d to %0d cycles, %0d phases of the claim period, banks 0 to 7:%s",
                         state_name(state), size_name(kind), incast_count[state][kind], incast_missed[state][kind],
                         low, high, incast_phases[state][kind], banks));
          note($sformatf("incast %s, %s: worst %0d cycles, port %0d slot %0d accepted at cycle %0d",
                         state_name(state), size_name(kind), incast_worst_latency[state][kind],
                         incast_worst_port[state][kind], incast_worst_slot[state][kind],
                         incast_worst_start[state][kind]));
          if (incast_phases[state][kind] >= 9) begin
            if (swept != "")
              swept = {swept, "; "};
            swept = {swept, $sformatf("%s with %s (%0d phases)", size_name(kind), state_name(state),
                                      incast_phases[state][kind])};
          end
        end
      note($sformatf("incast swept over the claim period: %s", swept));
      begin
        string worst;
        worst = "";
        foreach (LONE_INPUTS[item]) begin
          if (item > 0)
            worst = {worst, "; "};
          worst = {worst, $sformatf("input %0d:", LONE_INPUTS[item])};
          for (int lane = 0; lane < 4; lane++) begin
            if (lone_worst[LONE_INPUTS[item]][lane] < 0)
              fail($sformatf("incast forced scrub after a lone demand on input %0d measured nothing at lane %0d",
                             LONE_INPUTS[item], lane));
            worst = {worst, $sformatf(" %0d", lone_worst[LONE_INPUTS[item]][lane])};
          end
        end
        note($sformatf("incast forced scrub after a lone demand: %0d demands, %0d cases failed, worst by lane 0 to 3 for %s",
                       lone_count, lone_missed, worst));
      end
      note($sformatf("incast forced operations: %0d follow-up demands checked, %0d of them behind a forced operation, %0d first picked grants checked, worst scrub wait %0d cycles after its claim, worst pick wait %0d cycles (bound %0d)",
                     follow_checked, follow_delayed, pick_checked, scrub_wait_worst, pick_wait_worst,
                     FORCED_WAIT_BOUND));
      $display("FIGURE idle_port_latency_incast %0d", incast_worst);
    endtask

    task test_burst();
      longint start;
      int     worst;
      cycle_limit = 40000;
      for (int pattern = 0; pattern < BURST_PATTERNS; pattern++) begin
        burst_count[pattern]  = 0;
        burst_missed[pattern] = 0;
        burst_worst[pattern]  = 0;
      end
      for (int port = 0; port < 64; port++) begin
        burst_next_slot[port] = 0;
        land_mode[port]       = 0;
      end
      wait_ready();
      return_inputs = '0;

      // The other port of every lane holds its whole pool with units still
      // requested, so it is neither idle nor picked
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < 4; lane++) begin
          int other;
          other = burst_other_port(bank, lane);
          send(lane, demand_word(other, BURST_FILL_SLOT, 600));
          send(lane + 4, demand_word(other, BURST_FILL_SLOT + 1, 600));
        end
      wait_accepted();
      wait_grants_quiet(40);

      // (a), one scrub claim phase, then swept over the claim period
      start = cycle + 4;
      for (int position = 0; position < 8; position++)
        burst_round_lane(0, position, start + 32 * position);
      start = cycle + 4;
      for (int step = 0; step < 32; step++)
        burst_round_lane(1, step % 8, start + 33 * step);

      // (c): the other port of every lane busy with picked grants
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < 4; lane++)
          for (int part = 0; part < 3; part++)
            send((lane + part) % 8, demand_word(burst_other_port(bank, lane), BURST_FILL_SLOT + 2 + part, 600));
      wait_accepted();
      wait_cycles(20);
      start = cycle + 4;
      for (int position = 0; position < 8; position++)
        burst_round_lane(4, position, start + 32 * position);
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < 4; lane++)
          if (port_requested[burst_other_port(bank, lane)] == 0)
            fail($sformatf("burst (c): port %0d ran out of requested units before the end",
                           burst_other_port(bank, lane)));

      // Every port idle again for (b)
      return_inputs = 8'hFF;
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < 4; lane++) begin
          land_mode[burst_other_port(bank, lane)] = 1;
          return_all(burst_other_port(bank, lane));
        end
      drain(3000);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      return_inputs = '0;

      // (b), then swept over the claim period
      start = cycle + 4;
      burst_round_bank(2, 0, start);
      start = cycle + 4;
      for (int step = 0; step < 32; step++)
        burst_round_bank(3, step % 8, start + 33 * step);

      // Withheld priority, swept over the claim period on every lane
      withheld_count  = 0;
      withheld_missed = 0;
      start = cycle + 4;
      for (int round = 0; round < 32; round++)
        burst_withheld_round(round, start + WITHHELD_SPACING * round);
      note($sformatf("withheld priority: %0d demands, %0d off the expected latency", withheld_count,
                     withheld_missed));

      incast_cases();

      worst = 0;
      for (int pattern = 0; pattern < BURST_PATTERNS; pattern++) begin
        if (burst_count[pattern] == 0)
          fail($sformatf("burst %s measured no demand", burst_name(pattern)));
        else
          note($sformatf("burst %s: %0d demands, %0d off the expected latency, worst %0d cycles, port %0d slot %0d accepted at cycle %0d",
                         burst_name(pattern), burst_count[pattern], burst_missed[pattern], burst_worst[pattern],
                         burst_worst_port[pattern], burst_worst_slot[pattern], burst_worst_start[pattern]));
        worst = max_int(worst, burst_worst[pattern]);
      end
      $display("FIGURE idle_port_latency_burst %0d", worst);

      return_inputs = 8'hFF;
      for (int port = 0; port < 64; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(2000);
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: credit
    // =======================================================================

    task test_credit();
      int          port;
      logic [31:0] value;
      longint      start;
      cycle_limit = 16000;
      wait_ready();

      // 100 demands of 1,536 bytes with a credit size of 1 KB
      port = 13;
      for (int slot = 0; slot < 100; slot++)
        send(2, demand_word(port, slot, 24));
      drain(4000);
      if (grants_per_port[port] != 200 || units_per_port[port] != 2400)
        fail($sformatf("port %0d: %0d grants of %0d units for 100 demands of 24, expected 200 of 2400",
                       port, grants_per_port[port], units_per_port[port]));
      check_pools_full(64'(1) << port);

      // One grant operation for a one-unit demand
      for (int slot = 0; slot < 24; slot++)
        send(slot % 8, demand_word(14, slot, 1));
      drain(1000);
      ahb_read(REG_EMPTY_PICKS, value);
      if (value != 0)
        fail($sformatf("EMPTY_PICKS reads %0d after one-unit demands", value));

      // Credit size changed in mid-traffic, 0 acting as 1
      port = 42;
      for (int slot = 0; slot < 4; slot++)
        send(slot, demand_word(port, slot, 900));
      wait_cycles(60);
      ahb_write(REG_CREDIT_SIZE, 7);
      wait_cycles(100);
      ahb_write(REG_CREDIT_SIZE, 0);
      wait_cycles(100);
      ahb_write(REG_CREDIT_SIZE, 40);
      wait_cycles(100);
      ahb_write(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      drain(3000);
      check_pools_full(64'(1) << port);

      // Capacity lowered and raised before traffic
      port = 50;
      write_config(REG_POOL_CAPACITY, 64);
      land_mode[port] = 0;
      send(1, demand_word(port, 0, 1000));
      wait_grants_quiet(100);
      if (port_outstanding[port] != 64)
        fail($sformatf("capacity 64: port %0d granted %0d units", port, port_outstanding[port]));
      write_config(REG_POOL_CAPACITY, 200);
      wait_grants_quiet(100);
      if (port_outstanding[port] != 192)
        fail($sformatf("capacity 200: port %0d granted %0d units, expected 192", port, port_outstanding[port]));
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      wait_grants_quiet(100);
      if (port_outstanding[port] != 1000)
        fail($sformatf("capacity 1024: port %0d granted %0d units, expected 1000", port,
                       port_outstanding[port]));
      land_mode[port] = 1;
      return_all(port);
      drain(2000);

      // Capacity lowered below the used credit in mid-traffic, then raised
      port = 29;
      land_mode[port] = 0;
      send(3, demand_word(port, 0, 900));
      send(4, demand_word(port, 1, 900));
      start = cycle;
      while (port_outstanding[port] < 480 && cycle - start < 1000)
        tick();
      ahb_write(REG_POOL_CAPACITY, 256);
      wait_cycles(150);
      land_mode[port] = 1;
      return_all(port);
      wait_cycles(300);
      ahb_write(REG_POOL_CAPACITY, RESET_CAPACITY);
      drain(3000);
      check_pools_full(64'(1) << port);

      // One port of each bank at a time, so that its lane reserves in
      // consecutive cycles up to the limit
      write_config(REG_POOL_CAPACITY, 256);
      for (int local_port = 0; local_port < 8; local_port++) begin
        logic [63:0] ports;
        ports = '0;
        for (int bank = 0; bank < 8; bank++)
          ports[8 * bank + local_port] = 1'b1;
        check_pool_limit(ports, 4);
      end
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);

      // Reservations in consecutive cycles up to two and three credit sizes
      for (int half = 0; half < 2; half++)
        for (int parts = 2; parts <= 3; parts++)
          check_pool_back_to_back(half, parts);

      // Demands over the slot limit that form their own first grants
      begin
        longint units_before [64];
        write_config(REG_CREDIT_SIZE, 256);
        for (int index = 0; index < 64; index++)
          units_before[index] = units_per_port[index];
        for (int local_port = 0; local_port < 8; local_port++)
          for (int bank = 0; bank < 8; bank++)
            send(bank, demand_word(8 * bank + local_port, 90, 2000));
        drain(2000);
        for (int index = 0; index < 64; index++)
          if (units_per_port[index] - units_before[index] != SLOT_LIMIT_UNITS)
            fail($sformatf("port %0d granted %0d units for a demand of 2000, slot limit %0d", index,
                           units_per_port[index] - units_before[index], SLOT_LIMIT_UNITS));
        write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      end
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: scrub
    // =======================================================================

    // Edge R, the first that samples rst_n high
    function longint reset_edge();
      return reset_release + 1;
    endfunction

    // Bank age in the cycle that ends at the given edge, while PRESCALE keeps
    // its reset value and every grant of the bank is taken at once
    function int bank_age(longint at_edge);
      longint since;
      since = at_edge - reset_edge() - AGE_EDGE - 1;
      return (since < 0) ? 0 : int'((since / RESET_PRESCALE) % 512);
    endfunction

    // One slot on every lane times out with its port's pool full, and a
    // one-unit demand waits on the same port. The waiting grant shows the
    // exact cycle of the scrub update that reclaimed the slot. With `busy`,
    // a stream of returns on input l mod 8 keeps lane l busy from the cycle
    // in which it would dispatch the slot's position. The visit then waits
    // for the next forced scrub, and the waiting pick until it is forced.
    task check_reclaim_cycles(int timeout, bit busy);
      int     position [32];
      int     port [32];
      int     slot [32];
      int     waiting [32];
      longint granted [32];
      longint update [32];
      longint expected [32];
      longint stream_at [32];
      int     stream_length [32];
      longint stream_seen [32];
      bit     reclaimed [32];
      longint first;
      longint latest;
      longint last_grant;
      string  mode;
      mode = "";
      if (busy)
        mode = " with every lane busy";
      write_config(REG_TIMEOUT, timeout);
      write_config(REG_POOL_CAPACITY, RESET_CREDIT_SIZE);

      // Positions spread over the sweep, even and odd slots on both ports
      for (int lane = 0; lane < 32; lane++) begin
        position[lane] = (8 * lane + lane / 4) % WALK_SWEEP;
        port[lane]     = 2 * lane + position[lane] / 128;
        slot[lane]     = position[lane] % 128;
        waiting[lane]  = (slot[lane] + 64) % 128;
        if (!port_idle(port[lane]) || grants_per_slot[port[lane]][waiting[lane]] != 0)
          fail($sformatf("reclaim cycles: port %0d is not idle", port[lane]));
        granted[lane] = grants_per_slot[port[lane]][slot[lane]];
        drop_next[port[lane]][slot[lane]] = 1;
        send(lane / 4, demand_word(port[lane], slot[lane], RESET_CREDIT_SIZE));
      end
      for (int lane = 0; lane < 32; lane++)
        wait_slot_grants(port[lane], slot[lane], granted[lane] + 1, 200);
      for (int lane = 0; lane < 32; lane++)
        send(lane / 4, demand_word(port[lane], waiting[lane], 1));
      wait_accepted();

      // First visit whose update sees the age at the timeout. Every event
      // that the lane took since the reset held the walk back by one cycle.
      first      = -1;
      latest     = 0;
      last_grant = 0;
      for (int lane = 0; lane < 32; lane++) begin
        longint taken;
        int     last;
        taken = grant_edge[port[lane]][slot[lane]];
        last  = bank_age(taken);
        if (bank_age(taken - 16) != last)
          fail($sformatf("reclaim cycles: port %0d slot %0d granted across an age step", port[lane],
                         slot[lane]));
        update[lane] = reset_edge() + WALK_UPDATE + lane_events[lane] + position[lane];
        while ((bank_age(update[lane]) - last + 512) % 512 < timeout)
          update[lane] += WALK_SWEEP;
        expected[lane] = update[lane] + RECLAIM_GRANT;

        // Busy lane. An event accepted at cycle a is dispatched in the cycle
        // that ends at edge a + 3. The stream lasts until the pick is forced,
        // with a few events to spare.
        if (busy) begin
          longint dispatch;
          longint claim;
          dispatch        = update[lane] - 2;
          stream_at[lane] = dispatch - 3;
          claim           = reset_edge() + CLAIM_EDGE + 1;
          while (claim < dispatch)
            claim += CLAIM_PERIOD;
          update[lane]        = claim + CLAIM_WAIT + 2;
          expected[lane]      = update[lane] + RECLAIM_GRANT + PICK_WAIT;
          stream_length[lane] = int'(update[lane] + PICK_WAIT + 5 - dispatch);
        end
        reclaimed[lane] = 1'b0;
        last_grant = (expected[lane] > last_grant) ? expected[lane] : last_grant;
        if (first < 0 || update[lane] < first)
          first = update[lane];
        if (update[lane] > latest)
          latest = update[lane];
      end

      // Streams on time, and the units back in the model at the update,
      // before the waiting grant
      while (cycle <= last_grant + 8) begin
        for (int lane = 0; lane < 32; lane++)
          if (busy && cycle == stream_at[lane]) begin
            if (input_queue[lane % 8].size() != 0)
              fail($sformatf("reclaim cycles: stream to port %0d due at cycle %0d found input %0d busy",
                             port[lane], cycle, lane % 8));
            stream_seen[lane] = events_per_input[lane % 8];
            for (int count = 0; count < stream_length[lane]; count++)
              send(lane % 8, event_word(KIND_LANDED, port[lane], FILLER_SLOT + 4, 0, 0, 1));
          end
        tick();
        for (int lane = 0; lane < 32; lane++) begin
          if (busy && cycle == stream_at[lane] + 1 && events_per_input[lane % 8] == stream_seen[lane])
            fail($sformatf("reclaim cycles: stream to port %0d not accepted at cycle %0d", port[lane],
                           stream_at[lane]));
          if (!reclaimed[lane] && cycle > update[lane]) begin
            model_reclaim(port[lane], slot[lane]);
            reclaimed[lane] = 1'b1;
          end
        end
      end

      // Picked grants of one bank that are due in the same cycle leave the
      // merge one per cycle, in the order of its round robin
      for (int lane = 0; lane < 32; lane++) begin
        int     together;
        longint seen;
        together = 0;
        for (int other = 4 * (lane / 4); other < 4 * (lane / 4) + 4; other++)
          if (expected[other] == expected[lane])
            together++;
        seen = grant_edge[port[lane]][waiting[lane]];
        if (grants_per_slot[port[lane]][waiting[lane]] != 1)
          fail($sformatf("port %0d slot %0d: %0d grants while its pool waited for the reclaim of slot %0d",
                         port[lane], waiting[lane], grants_per_slot[port[lane]][waiting[lane]], slot[lane]));
        else if (seen < expected[lane] || seen >= expected[lane] + together)
          fail($sformatf("port %0d slot %0d reclaimed for a grant at edge R+%0d, the scrub walk gives R+%0d%s%s",
                         port[lane], slot[lane], seen - reset_edge(), expected[lane] - reset_edge(),
                         (together > 1) ? $sformatf(" to R+%0d for %0d picked grants of bank %0d",
                                                    expected[lane] + together - 1 - reset_edge(), together,
                                                    lane / 4) : "",
                         mode));
      end
      note($sformatf("32 timed-out slots reclaimed by scrub updates at edges R+%0d to R+%0d%s", first - reset_edge(),
                     latest - reset_edge(), mode));
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      write_config(REG_TIMEOUT, RESET_TIMEOUT);
      drain(1000);
    endtask

    task test_scrub();
      int P = 64;
      int T = 4;
      longint      granted;
      longint      seen;
      longint      lost_at;
      longint      last_grant;
      longint      start;
      cycle_limit = 16000;
      wait_ready();
      ahb_write(REG_PRESCALE, P);
      ahb_write(REG_TIMEOUT, T);
      wait_cycles(CONFIG_DELAY + 1);

      // Silent loss reclaimed, then its late return ignored. The first tick
      // at the new prescale may come a whole old interval later.
      land_mode[2] = 0;
      send(0, demand_word(2, 7, 16));
      wait_slot_grants(2, 7, 1, 100);
      granted = cycle;
      wait_reclaim(reclaimed_expected, granted + (T - 1) * P - 16,
                   granted + (T + 1) * P + 600 + RESET_PRESCALE, "silent loss", seen);
      model_reclaim(2, 7);
      send(1, event_word(KIND_LANDED, 2, 7, 0, 0, 16));
      wait_cycles(30);
      land_mode[2] = 1;
      // The pool check leaves its grants unreturned for longer than T ticks
      write_config(REG_TIMEOUT, RESET_TIMEOUT);
      check_pools_full(64'(1) << 2);
      write_config(REG_TIMEOUT, T);

      // Grants held at output 2 past the timeout, capacity 64
      write_config(REG_POOL_CAPACITY, 64);
      wait_cycles(70);
      ready_hold_until[2] = cycle + 2 * T * P;
      land_mode[17] = 0;
      send(2, demand_word(17, 3, 1));
      send(3, demand_word(20, 0, 128));
      while (cycle < ready_hold_until[2]) begin
        expect_unchanged_reclaimed("grants held at output 2");
        wait_cycles(32);
      end
      wait_slot_grants(17, 3, 1, 100);
      start = cycle;
      wait_reclaim(reclaimed_expected, start + (T - 2) * P, start + (T + 1) * P + 600,
                   "grant held past the timeout", seen);
      $display("FIGURE held_grant_reclaim_cycles %0d", seen - start);
      model_reclaim(17, 3);
      send(4, event_word(KIND_LANDED, 17, 3, 0, 0, 1));
      drain(2000);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      land_mode[17] = 1;
      // The pool check leaves its grants unreturned for longer than T ticks
      write_config(REG_TIMEOUT, RESET_TIMEOUT);
      check_pools_full((64'(1) << 17) | (64'(1) << 20));
      write_config(REG_TIMEOUT, T);

      // A flow that keeps its slot granted, with one grant silently lost
      lost_at    = 0;
      last_grant = 0;
      start      = cycle;
      for (int step = 0; step < 10; step++) begin
        if (step == 2)
          drop_next[45][9] = 1;
        send(5, demand_word(45, 9, 1));
        wait_slot_grants(45, 9, step + 1, 100);
        if (step == 2)
          lost_at = cycle;
        last_grant = cycle;
        expect_unchanged_reclaimed("flow with a lost grant");
        while (cycle < start + 64 * (step + 1))
          tick();
      end
      wait_reclaim(reclaimed_expected, last_grant + (T - 1) * P - 16, last_grant + (T + 1) * P + 600,
                   "lost grant of a running flow", seen);
      model_reclaim(45, 9);
      $display("FIGURE lost_credit_return_cycles %0d", seen - lost_at);
      drain(1000);

      // Silent losses on every lane of every bank at once
      begin
        int lost_ports [32];
        for (int bank = 0; bank < 8; bank++)
          for (int lane = 0; lane < 4; lane++) begin
            int port;
            port = 8 * bank + 2 * lane + bank % 2;
            lost_ports[4 * bank + lane] = port;
            land_mode[port] = 0;
            send(bank, demand_word(port, 11, 16));
          end
        start = cycle;
        for (int index = 0; index < 32; index++)
          wait_slot_grants(lost_ports[index], 11, 1, 200);
        wait_reclaims(reclaimed_expected, 32, start + (T - 1) * P - 16, cycle + (T + 1) * P + 600,
                      "silent losses on every lane", seen);
        for (int index = 0; index < 32; index++) begin
          model_reclaim(lost_ports[index], 11);
          land_mode[lost_ports[index]] = 1;
        end
      end
      check_counters(1'b1);

      // Exact reclaim cycles, with the walk restarted by a reset and PRESCALE
      // back at its reset value
      pulse_reset(RESET_LENGTH);
      wait_ready();
      check_reclaim_cycles(2, 1'b0);
      check_counters(1'b1);

      // The same with every lane kept busy at its slot's visit
      pulse_reset(RESET_LENGTH);
      wait_ready();
      check_reclaim_cycles(2, 1'b1);
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: backpressure
    // =======================================================================

    localparam int MERGE_OLDER_PORT   = 32;
    localparam int MERGE_YOUNGER_PORT = 34;
    localparam int MERGE_SLOT         = 100;
    localparam int MERGE_GAP          = 4;
    localparam int MERGE_HOLD         = 12;
    localparam int MERGE_SPACING      = 80;

    // -----------------------------------------------------------------------
    // Held output and the event inputs
    // -----------------------------------------------------------------------

    // Output 0 is held while ten demands to port 0 fill its skid buffer (2),
    // the top's first-grant queue (4) and the four first-grant entries of
    // lane 0. The merge then holds no first-grant credit, so a lane head of
    // the first-grant class must not wait and lane 0 takes each event of
    // input 3 in the cycle after it arrives. The input's four credits for
    // bank 0 then carry one event per cycle, and every event of the input
    // must follow the one before within HELD_GAP cycles, which leaves a
    // cycle each for a forced scrub and a forced pick of the lane.
    localparam int HELD_INPUT  = 3;
    localparam int HELD_FILL   = 10;
    localparam int HELD_SETTLE = 24;
    localparam int HELD_ROUNDS = 4;
    localparam int HELD_GAP    = 3;
    localparam int HELD_LIMIT  = 120;
    localparam int HELD_SLOT   = 40;
    localparam int HELD_SPARE  = FILLER_SLOT + 4;

    // Round of five events for input 3: a demand to an idle port of lane 0,
    // an echo, a demand to port 0, a return that finds nothing outstanding,
    // and a demand to bank 1
    function logic [95:0] held_event(int round, int position);
      case (position)
        0:       return demand_word(1, HELD_SLOT + round, 1);
        1:       return event_word(KIND_ECHO, 0, HELD_SPARE, round % 8, 1, 0);
        2:       return demand_word(0, HELD_SLOT + 16 + round, 16);
        3:       return event_word((round % 2) ? KIND_LOST : KIND_LANDED, 1, HELD_SPARE, 0, 0, 1);
        default: return demand_word(8 + round % 8, HELD_SLOT + round, 1);
      endcase
    endfunction

    // Offers the events on one input at once. Each must be accepted within
    // HELD_GAP cycles of the one before, and all within HELD_LIMIT cycles.
    task check_input_pace(string name, string figure, int input_index, logic [95:0] words [$]);
      longint accepted [$];
      longint start;
      longint base;
      longint ready_low_from;
      int     gap_worst;
      bit     gap_failed;
      foreach (words[number])
        send(input_index, words[number]);
      base           = events_per_input[input_index];
      start          = cycle;
      ready_low_from = -1;
      gap_worst      = 0;
      gap_failed     = 1'b0;
      while (accepted.size() < words.size() && cycle - start < HELD_LIMIT) begin
        tick();
        if (events_per_input[input_index] != base + accepted.size()) begin
          int number;
          int gap;
          number = accepted.size();
          accepted.push_back(cycle - 1);
          ready_low_from = -1;
          gap = (number == 0) ? int'(cycle - start) : int'(accepted[number] - accepted[number - 1]);
          gap_worst = max_int(gap_worst, gap);
          if (gap > HELD_GAP && !gap_failed) begin
            gap_failed = 1'b1;
            fail($sformatf("%s: event %0d of input %0d (%s to bank %0d port %0d) accepted in cycle %0d, %0d cycles after the one before, bound %0d",
                           name, number, input_index, kind_name(int'(words[number][1:0])),
                           int'(words[number][7:5]), int'(words[number][7:2]), cycle - 1, gap, HELD_GAP));
          end
        end else if (bus.ev_ready[input_index] !== 1'b1 && ready_low_from < 0) begin
          ready_low_from = cycle;
        end
      end
      $display("FIGURE %s_input_gap_max %0d", figure, gap_worst);
      if (accepted.size() < words.size()) begin
        int number;
        number = accepted.size();
        fail($sformatf("%s: input %0d accepted %0d of %0d events in %0d cycles, event %0d (%s to bank %0d port %0d) not accepted, ev%0d_ready low since cycle %0d",
                       name, input_index, number, words.size(), HELD_LIMIT, number,
                       kind_name(int'(words[number][1:0])), int'(words[number][7:5]), int'(words[number][7:2]),
                       input_index, ready_low_from));
      end
    endtask

    task held_output_inputs();
      logic [95:0] words [$];

      // Output 0 held, its chain of first grants filled
      ready_hold_until[0] = cycle + 100000;
      for (int number = 0; number < HELD_FILL; number++)
        send(number % 8, demand_word(0, HELD_SLOT + 32 + number, (number % 2) ? 16 : 1));
      wait_accepted();
      wait_cycles(HELD_SETTLE);

      // Rounds of input 3
      for (int round = 0; round < HELD_ROUNDS; round++)
        for (int position = 0; position < 5; position++)
          words.push_back(held_event(round, position));
      check_input_pace("held output, bank 0", "held_output", HELD_INPUT, words);

      // Released, every demand granted
      ready_hold_until[0] = cycle;
      wait_requests_done(400, "held output, bank 0, released");
      drain(1000);
    endtask

    // -----------------------------------------------------------------------
    // Picked grants behind an output that stalls
    // -----------------------------------------------------------------------

    // Port 1 slot 0 asks for 1,023 units. Lane 0 has nothing else to do, so
    // a picked grant of the slot waits from the slot's first grant at the
    // output to its last. One-unit demands to ports 2 to 7 keep first grants
    // queued, and output 0 is low one cycle in every eight. A picked grant
    // goes after at most eight first grants at the merge and eight more at
    // the top's queues, so at most STALL_PASS_BOUND grants of other ports
    // may leave between two grants of port 1. A lane gets a new demand only
    // while fewer than four of its own are on their way to the output, so
    // each finds a free first-grant entry and forms a first grant, and its
    // port never has a ready slot.
    localparam int STALL_PORT       = 1;
    localparam int STALL_SLOT       = 0;
    localparam int STALL_UNITS      = SLOT_LIMIT_UNITS;
    localparam int STALL_PERIOD     = 8;
    localparam int STALL_LANE_LIMIT = 4;
    localparam int STALL_WARMUP     = 24;
    localparam int STALL_PASS_BOUND = 2 * PICKED_PASS_LIMIT;
    localparam int STALL_LIMIT      = 1400;

    int     stall_sent [8];
    longint stall_granted [8];
    int     stall_slot [8];
    int     stall_input;
    int     stall_turn [4];

    function int stall_in_flight(int lane);
      int count;
      count = 0;
      for (int port = 2 * lane; port < 2 * lane + 2; port++)
        count += stall_sent[port] - int'(grants_per_port[port] - stall_granted[port]);
      return count;
    endfunction

    // Lanes 1 to 3 topped up, with inputs 1 to 7 in turn
    function void stall_top_up();
      for (int lane = 1; lane < 4; lane++) begin
        while (stall_in_flight(lane) < STALL_LANE_LIMIT) begin
          int port;
          int index;
          index = -1;
          for (int step = 0; step < 7 && index < 0; step++)
            if (input_queue[1 + (stall_input + step) % 7].size() == 0)
              index = 1 + (stall_input + step) % 7;
          if (index < 0)
            return;
          port = 2 * lane + stall_turn[lane];
          if (stall_slot[port] >= FILLER_SLOT)
            return;
          stall_input      = index % 7;
          stall_turn[lane] = 1 - stall_turn[lane];
          send(index, demand_word(port, stall_slot[port], 1));
          stall_slot[port]++;
          stall_sent[port]++;
        end
      end
    endfunction

    task stalled_output_picks();
      longint start;
      longint outputs_seen;
      longint picked_seen;
      longint picked_base;
      longint last_picked;
      int     passed;
      int     passed_worst;
      bit     counting;
      bit     failed;
      bit     done;

      for (int port = 1; port < 8; port++) begin
        land_mode[port]     = 0;
        stall_sent[port]    = 0;
        stall_granted[port] = grants_per_port[port];
        stall_slot[port]    = 0;
      end
      stall_input = 0;
      for (int lane = 0; lane < 4; lane++)
        stall_turn[lane] = 0;
      picked_base  = grants_per_slot[STALL_PORT][STALL_SLOT];
      outputs_seen = grants_per_output[0];
      picked_seen  = picked_base;
      last_picked  = -1;
      passed       = 0;
      passed_worst = 0;
      counting     = 1'b0;
      failed       = 1'b0;

      // Stream with output 0 low in one cycle of eight, the demand of
      // 1,023 units once first grants queue up. The loop ends on a flag,
      // because a break out of it left the task's local variables at zero
      // in Verilator 5.046.
      start = cycle;
      done  = 1'b0;
      while (!done && cycle - start < STALL_LIMIT) begin
        if (cycle - start == STALL_WARMUP)
          send(0, demand_word(STALL_PORT, STALL_SLOT, STALL_UNITS));
        if (cycle % STALL_PERIOD == 0)
          ready_hold_until[0] = cycle + 1;
        if (!failed)
          stall_top_up();
        tick();

        // Grants of other ports between two grants of port 1
        if (grants_per_output[0] != outputs_seen) begin
          outputs_seen = grants_per_output[0];
          if (grants_per_slot[STALL_PORT][STALL_SLOT] != picked_seen) begin
            picked_seen  = grants_per_slot[STALL_PORT][STALL_SLOT];
            if (counting)
              passed_worst = max_int(passed_worst, passed);
            counting     = requested[STALL_PORT][STALL_SLOT] != 0;
            last_picked  = cycle - 1;
            passed       = 0;
          end else if (counting) begin
            passed++;
            if (passed > STALL_PASS_BOUND && !failed) begin
              failed = 1'b1;
              fail($sformatf("stalled output, bank 0: %0d grants of other ports left output 0 since the grant of port %0d slot %0d in cycle %0d, with %0d units of it requested, bound %0d",
                             passed, STALL_PORT, STALL_SLOT, last_picked, requested[STALL_PORT][STALL_SLOT],
                             STALL_PASS_BOUND));
            end
          end
        end
        done = cycle - start > STALL_WARMUP && !demand_pending[STALL_PORT][STALL_SLOT] &&
               requested[STALL_PORT][STALL_SLOT] == 0;
      end
      passed_worst = max_int(passed_worst, passed);
      $display("FIGURE stalled_output_picked_grants %0d", grants_per_slot[STALL_PORT][STALL_SLOT] - picked_base);
      $display("FIGURE stalled_output_passed_max %0d", passed_worst);
      if (requested[STALL_PORT][STALL_SLOT] != 0)
        fail($sformatf("stalled output, bank 0: port %0d slot %0d still asks for %0d of %0d units after %0d cycles of the stream",
                       STALL_PORT, STALL_SLOT, requested[STALL_PORT][STALL_SLOT], STALL_UNITS, cycle - start));

      // Output ready again, the rest granted
      ready_hold_until[0] = cycle;
      wait_requests_done(1000, "stalled output, bank 0");
      if (outstanding[STALL_PORT][STALL_SLOT] != STALL_UNITS)
        fail($sformatf("stalled output, bank 0: port %0d slot %0d granted %0d units, asked for %0d", STALL_PORT,
                       STALL_SLOT, outstanding[STALL_PORT][STALL_SLOT], STALL_UNITS));
      for (int port = 2; port < 8; port++) begin
        if (grants_per_port[port] - stall_granted[port] != stall_sent[port])
          fail($sformatf("stalled output, bank 0: port %0d has %0d grants for %0d one-unit demands", port,
                         grants_per_port[port] - stall_granted[port], stall_sent[port]));
        for (int slot = 0; slot < stall_slot[port] && bank_pins; slot++)
          if (!grant_first[port][slot])
            fail($sformatf("stalled output, bank 0: one-unit demand to port %0d slot %0d was granted by the pick",
                           port, slot));
      end

      for (int port = 1; port < 8; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(2000);
    endtask

    // -----------------------------------------------------------------------
    // Lane head whose pool has no room
    // -----------------------------------------------------------------------

    // Port 1 holds the whole capacity of 64 units and asks for nothing, so a
    // demand to it is of the first-grant class and finds no room. Output 0 is
    // held while 18 demands to lanes 1 to 3 and then four to port 0 form
    // first grants, and released ROOM_SETTLE cycles after the last of them
    // is accepted. The merge then holds first-grant credits again while it
    // sends the older first grants of lanes 1 to 3, and lane 0 has no free
    // entry until its own are sent. In that time rule 4 must take input 5's
    // demands to port 1 at once, since they only mark their slots ready, and
    // the input's events follow one another within HELD_GAP cycles. Input 5
    // starts ROOM_DELAY cycles after the release, once the credits are back.
    // The merge orders first grants by arrival only while they have waited
    // less than 32 cycles, so the hold is kept short.
    localparam int ROOM_CAPACITY = 64;
    localparam int ROOM_INPUT    = 5;
    localparam int ROOM_OTHERS   = 18;
    localparam int ROOM_ROUNDS   = 2;
    localparam int ROOM_SETTLE   = 6;
    localparam int ROOM_DELAY    = 4;
    localparam int ROOM_SLOT     = 60;
    localparam int ROOM_FULL     = 100;

    function logic [95:0] room_event(int round, int position);
      case (position)
        0:       return demand_word(1, ROOM_SLOT + round, 1);
        1:       return event_word(KIND_ECHO, 0, HELD_SPARE, round % 8, 2, 0);
        2:       return event_word(KIND_LANDED, 1, HELD_SPARE, 0, 0, 1);
        3:       return event_word(KIND_LOST, 0, HELD_SPARE, 0, 0, 1);
        default: return demand_word(12 + round % 4, ROOM_SLOT + round, 1);
      endcase
    endfunction

    task no_room_head();
      logic [95:0] words [$];

      // Port 1 full
      write_config(REG_POOL_CAPACITY, ROOM_CAPACITY);
      land_mode[1] = 0;
      send(0, demand_word(1, ROOM_FULL, ROOM_CAPACITY));
      wait_requests_done(400, "no room, bank 0 port 1");

      // First grants of lanes 1 to 3, then of lane 0, behind output 0
      ready_hold_until[0] = cycle + 100000;
      for (int number = 0; number < ROOM_OTHERS; number++)
        send(number % 8, demand_word(2 + number % 6, ROOM_SLOT + number / 6, 1));
      wait_accepted();
      for (int number = 0; number < 4; number++)
        send(number, demand_word(0, ROOM_SLOT + number, 1));
      wait_accepted();
      wait_cycles(ROOM_SETTLE);

      // Released, and input 5 in the merge's catch-up
      ready_hold_until[0] = cycle;
      wait_cycles(ROOM_DELAY);
      for (int round = 0; round < ROOM_ROUNDS; round++)
        for (int position = 0; position < 5; position++)
          words.push_back(room_event(round, position));
      check_input_pace("no room, bank 0 port 1", "no_room", ROOM_INPUT, words);

      // Room again, the marked slots granted by the pick
      land_mode[1] = 1;
      return_all(1);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      wait_requests_done(400, "no room, bank 0 port 1, room again");
      drain(1000);
    endtask

    // -----------------------------------------------------------------------
    // Output ready in every other cycle
    // -----------------------------------------------------------------------

    // Every output is ready in odd cycles only, and input b offers bank b a
    // one-unit demand in every cycle, to port 2(b mod 4) + b / 4 on its slots
    // in turn, at the largest capacity so that the pool keeps room without
    // returns. Each demand that finds a free first-grant entry forms a first
    // grant of its whole demand, and a lane head of the first-grant class
    // that finds none may wait only within the lane's wait allowance.
    //
    // The input offers an event in every cycle and its four credits carry
    // one a cycle, so in each cycle of a window of N cycles the lane has a
    // head of the input. It then takes an event, lets the head wait, or takes
    // a forced scrub or a forced pick. The head waits in at most (N + 63) / 8
    // of the cycles, a scrub is forced at most (N + 7) / 32 + 1 times and a
    // pick at most (N + 7) / 8 times, and at most four of the events taken
    // were accepted before the window. The input must therefore have
    // PACED_BOUND events accepted in the window, 356 of 512. Without the
    // allowance the lane waits in every cycle in which the merge holds a
    // credit, and takes about one event in two.
    localparam int PACED_WARMUP = 64;
    localparam int PACED_WINDOW = 512;
    localparam int PACED_BOUND  = PACED_WINDOW - (PACED_WINDOW + 63) / 8 - (PACED_WINDOW + 7) / 32 - 1
                                - (PACED_WINDOW + 7) / 8 - 4;

    function int paced_port(int bank);
      return 8 * bank + 2 * (bank % 4) + bank / 4;
    endfunction

    task paced_output_inputs();
      longint start;
      longint base [8];
      int     next_slot [8];
      int     worst;
      string  counts;

      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      for (int bank = 0; bank < 8; bank++) begin
        land_mode[paced_port(bank)] = 0;
        next_slot[bank]             = 0;
      end

      start = cycle;
      while (cycle - start < PACED_WARMUP + PACED_WINDOW) begin
        if (cycle - start == PACED_WARMUP)
          for (int bank = 0; bank < 8; bank++)
            base[bank] = events_per_input[bank];
        for (int bank = 0; bank < 8; bank++) begin
          if (input_queue[bank].size() < 2) begin
            send(bank, demand_word(paced_port(bank), next_slot[bank], 1));
            next_slot[bank] = (next_slot[bank] + 1) % FILLER_SLOT;
          end
          if (cycle % 2 == 0)
            ready_hold_until[bank] = cycle + 1;
        end
        tick();
      end

      worst  = PACED_WINDOW;
      counts = "";
      for (int bank = 0; bank < 8; bank++) begin
        int accepted;
        accepted = int'(events_per_input[bank] - base[bank]);
        worst    = min_int(worst, accepted);
        counts   = {counts, $sformatf(" %0d", accepted)};
        if (accepted < PACED_BOUND)
          fail($sformatf("output ready in every other cycle, bank %0d: input %0d had %0d events to port %0d accepted in %0d cycles, %0d per 1,000, and the wait allowance of lane %0d requires at least %0d",
                         bank, bank, accepted, paced_port(bank), PACED_WINDOW, accepted * 1000 / PACED_WINDOW,
                         bank % 4, PACED_BOUND));
      end
      note($sformatf("output ready in every other cycle: events accepted in %0d cycles on inputs 0 to 7:%s, at least %0d required",
                     PACED_WINDOW, counts, PACED_BOUND));
      $display("FIGURE paced_output_events_per_kcycle %0d", worst * 1000 / PACED_WINDOW);

      // Ready again, every demand granted and returned
      for (int bank = 0; bank < 8; bank++)
        ready_hold_until[bank] = cycle;
      wait_accepted();
      wait_requests_done(2000, "output ready in every other cycle, released");
      for (int bank = 0; bank < 8; bank++) begin
        land_mode[paced_port(bank)] = 1;
        return_all(paced_port(bank));
      end
      drain(2000);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
    endtask

    // -----------------------------------------------------------------------
    // Wait allowance after nine waits
    // -----------------------------------------------------------------------

    // The allowance of a lane holds 0 to 63, 63 after reset. A cycle in which
    // a lane head waits for a first-grant entry takes seven, every other
    // cycle adds one up to 63, and a head waits only while it holds at least
    // seven. Nine waits close together therefore leave it below seven for
    // several cycles, and a first-grant head that meets four entries taken
    // then goes by rule 4 and leaves its grant to the pick.
    //
    // Lane L of bank b is measured with ports F and M, and X, Y and Z are
    // the bank's other lanes. One-unit demands go to fresh slots, with s the
    // base cycle of the bank:
    //
    //   Cycle     Inputs   Port   Use
    //   s         0 to 5   X      fill the top's first-grant queue and skid
    //                             buffer behind the held output
    //   s+12      0 to 7   X, Y   four first grants in each lane's queue
    //   s+13      0 to 3   Z      four more
    //   s+14      4 to 7   F      the four entries of L, the youngest grants
    //   R-3       4, 5     M      two heads
    //   R+9       6        F      the probe
    //   R+11 on   7        M      echoes, one a cycle, for rule 4
    //
    // The output is released at s+24, and the merge holds a first-grant
    // credit again from R = s+29 on. It sends the older grants of X, Y and Z
    // first and the first of F in R+12, so the four entries of L stay taken
    // up to R+12. The heads wait in R to R+7, which leaves seven, the
    // priority is then withheld and one head goes by rule 4 in R+8, which
    // adds one, and the other waits in R+9, which leaves one. The allowance
    // is 3 in R+12, when the probe meets the four entries still taken, so
    // the probe goes by rule 4 and its slot to the pick. The slot is ready
    // from R+15 and the echoes go ahead of the pick in R+14 to R+20, so the
    // probe's grant leaves 16 cycles or more after its acceptance. Had the
    // probe waited, rule 1 would take it in R+13, and its first grant would
    // leave within 7 cycles plus the wait and the three grants of F ahead of
    // it, ALLOWANCE_WAITED.
    localparam int ALLOWANCE_ROUNDS  = 2;
    localparam int ALLOWANCE_SPACING = 2 * CLAIM_PERIOD;
    localparam int ALLOWANCE_RELEASE = 24;
    localparam int ALLOWANCE_CREDIT  = 29;
    localparam int ALLOWANCE_ECHOES  = 7;
    localparam int ALLOWANCE_WAITED  = 11;
    localparam int ALLOWANCE_COLLECT = 80;

    int allowance_count;
    int allowance_earliest;

    task allowance_round(int round);
      int     lane [8];
      int     filled [8];
      int     heads [8];
      int     probe_slot [8];
      longint base [8];
      longint claim;
      longint last;

      // A claim edge 20 cycles after R, so that no claim waits in R to R+14
      claim = claim_after(cycle + 64);
      for (int bank = 0; bank < 8; bank++) begin
        int upper;
        int other [3];
        lane[bank]   = (bank + round) % 4;
        upper        = (bank / 4) % 2;
        filled[bank] = 8 * bank + 2 * lane[bank] + upper;
        heads[bank]  = 8 * bank + 2 * lane[bank] + 1 - upper;
        for (int step = 0; step < 3; step++)
          other[step] = 8 * bank + 2 * ((lane[bank] + 1 + step) % 4);
        base[bank] = claim + ALLOWANCE_SPACING * bank - ALLOWANCE_CREDIT - 20;
        ready_hold_until[bank] = base[bank] + ALLOWANCE_RELEASE;

        for (int index = 0; index < 6; index++)
          plan_send(base[bank], index, demand_word(other[0], incast_slot(other[0]), 1), -1, 0, -1);
        for (int index = 0; index < 4; index++) begin
          plan_send(base[bank] + 12, index, demand_word(other[0] + 1, incast_slot(other[0] + 1), 1), -1, 0, -1);
          plan_send(base[bank] + 12, 4 + index, demand_word(other[1], incast_slot(other[1]), 1), -1, 0, -1);
          plan_send(base[bank] + 13, index, demand_word(other[2], incast_slot(other[2]), 1), -1, 0, -1);
          plan_send(base[bank] + 14, 4 + index, demand_word(filled[bank], incast_slot(filled[bank]), 1), -1, 0,
                    -1);
        end
        for (int index = 0; index < 2; index++)
          plan_send(base[bank] + ALLOWANCE_CREDIT - 3, 4 + index,
                    demand_word(heads[bank], incast_slot(heads[bank]), 1), -1, 0, -1);
        probe_slot[bank] = incast_slot(filled[bank]);
        plan_send(base[bank] + ALLOWANCE_CREDIT + 9, 6, demand_word(filled[bank], probe_slot[bank], 1),
                  filled[bank], probe_slot[bank], -1);
        for (int step = 0; step < ALLOWANCE_ECHOES; step++)
          plan_send(base[bank] + ALLOWANCE_CREDIT + 11 + step, 7,
                    event_word(KIND_ECHO, heads[bank], HELD_SPARE, step, 0, 0), -1, 0, -1);
        last = base[bank] + ALLOWANCE_CREDIT + 9;
      end
      plan_run();
      while (cycle < last + ALLOWANCE_COLLECT)
        tick();

      for (int bank = 0; bank < 8; bank++) begin
        int     latency;
        longint accepted;
        accepted = base[bank] + ALLOWANCE_CREDIT + 9;
        latency  = latency_last[filled[bank]][probe_slot[bank]];
        latency_last[filled[bank]][probe_slot[bank]] = -1;
        if (latency < 0) begin
          fail($sformatf("wait allowance, bank %0d lane %0d: probe demand to port %0d slot %0d accepted at cycle %0d got no grant in %0d cycles",
                         bank, lane[bank], filled[bank], probe_slot[bank], accepted, cycle - accepted));
          continue;
        end
        allowance_count++;
        allowance_earliest = min_int(allowance_earliest, latency);
        if (latency <= ALLOWANCE_WAITED)
          fail($sformatf("wait allowance, bank %0d lane %0d: probe demand to port %0d slot %0d accepted at cycle %0d met the four first-grant entries taken in cycle %0d with the allowance at 3 after nine waits, and got its grant after %0d cycles, as only a wait gives (at most %0d); it must go by rule 4 to the pick",
                         bank, lane[bank], filled[bank], probe_slot[bank], accepted, accepted + 3, latency,
                         ALLOWANCE_WAITED));
      end
    endtask

    task allowance_probes();
      allowance_count    = 0;
      allowance_earliest = 1 << 30;
      for (int port = 0; port < 64; port++) begin
        land_mode[port]        = 0;
        incast_next_slot[port] = 0;
      end
      for (int round = 0; round < ALLOWANCE_ROUNDS; round++)
        allowance_round(round);
      for (int bank = 0; bank < 8; bank++)
        ready_hold_until[bank] = cycle;
      wait_requests_done(1000, "wait allowance");
      return_inputs = 8'hFF;
      for (int port = 0; port < 64; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(2000);
      note($sformatf("wait allowance: %0d probes, earliest grant after %0d cycles, %0d or less would be a wait",
                     allowance_count, allowance_earliest, ALLOWANCE_WAITED));
      $display("FIGURE allowance_probe_latency_min %0d", allowance_earliest);
    endtask

    task test_backpressure();
      longint start;
      longint base;
      longint span;
      cycle_limit = 16000;
      wait_ready();

      // Random traffic, random ready, held outputs and lost grants
      traffic             = TRAFFIC_RANDOM;
      demand_enable       = 1'b1;
      random_percent      = 60;
      random_max_units    = 40;
      random_lost_percent = 10;
      land_delay          = 4;
      for (int index = 0; index < 8; index++)
        ready_percent[index] = 50 + 6 * index;
      for (int step = 0; step < 5; step++) begin
        int bank;
        bank = random_range(0, 7);
        ready_hold_until[bank] = cycle + random_range(50, 300);
        wait_cycles(200);
      end

      // One output held while its bank has demands
      random_ports        = 64'hFF << 32;
      random_percent      = 15;
      ready_hold_until[4] = cycle + 300;
      wait_cycles(360);
      demand_enable = 1'b0;
      traffic       = TRAFFIC_NONE;
      random_ports  = '1;
      for (int index = 0; index < 8; index++)
        ready_percent[index] = 100;
      drain(4000);
      random_lost_percent = 0;
      land_delay          = 0;
      drain(1000);
      check_pools_full(one_port_per_bank());

      // First grants leave the merge oldest first. Output 4 is held while
      // eight first grants of lanes 2 and 3 fill the top's first-grant queue
      // and skid buffer, and then a demand to lane 0 and, four cycles later,
      // one to lane 1 wait at the merge. The second round comes 80 cycles
      // after the first, so the arrivals of its demands differ from those of
      // the first round in bit 4 of the bank's cycle count.
      begin
        longint accepted [2];
        longint older_base;
        longint younger_base;
        for (int round = 0; round < 2; round++) begin
          if (round > 0)
            while (cycle < accepted[0] + MERGE_SPACING)
              tick();
          older_base          = grants_per_slot[MERGE_OLDER_PORT][MERGE_SLOT + round];
          younger_base        = grants_per_slot[MERGE_YOUNGER_PORT][MERGE_SLOT + round];
          accepted[round]     = cycle;
          ready_hold_until[4] = cycle + MERGE_HOLD;
          for (int index = 0; index < 8; index++)
            send(index, demand_word(36 + index % 4, MERGE_SLOT + 4 * round + index / 4, 1));
          tick();
          wait_cycles(1);
          send(0, demand_word(MERGE_OLDER_PORT, MERGE_SLOT + round, 1));
          tick();
          wait_cycles(MERGE_GAP - 1);
          send(1, demand_word(MERGE_YOUNGER_PORT, MERGE_SLOT + round, 1));
          tick();
          if (!inputs_empty())
            fail($sformatf("merge order, round %0d: demands not accepted in their cycles", round));
          while (cycle < ready_hold_until[4] + 20)
            tick();
          if (grants_per_slot[MERGE_OLDER_PORT][MERGE_SLOT + round] != older_base + 1 ||
              grants_per_slot[MERGE_YOUNGER_PORT][MERGE_SLOT + round] != younger_base + 1)
            fail($sformatf("merge order, round %0d: %0d and %0d first grants for ports %0d and %0d, expected one each",
                           round, grants_per_slot[MERGE_OLDER_PORT][MERGE_SLOT + round] - older_base,
                           grants_per_slot[MERGE_YOUNGER_PORT][MERGE_SLOT + round] - younger_base,
                           MERGE_OLDER_PORT, MERGE_YOUNGER_PORT));
          else if (grant_edge[MERGE_YOUNGER_PORT][MERGE_SLOT + round] <
                   grant_edge[MERGE_OLDER_PORT][MERGE_SLOT + round])
            fail($sformatf("merge order, round %0d: first grant of lane 1 (port %0d, accepted at cycle %0d) left output 4 at cycle %0d, before that of lane 0 (port %0d, accepted %0d cycles earlier) at cycle %0d",
                           round, MERGE_YOUNGER_PORT, accepted[round] + 2 + MERGE_GAP,
                           grant_edge[MERGE_YOUNGER_PORT][MERGE_SLOT + round], MERGE_OLDER_PORT, MERGE_GAP,
                           grant_edge[MERGE_OLDER_PORT][MERGE_SLOT + round]));
        end
      end
      drain(1000);

      // Held and stalling output 0
      held_output_inputs();
      stalled_output_picks();
      no_room_head();

      // One lane at one grant per cycle: two slots on each of two ports
      write_config(REG_CREDIT_SIZE, 1);
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      land_mode[48] = 0;
      land_mode[49] = 0;
      send(0, demand_word(48, 0, 150));
      send(1, demand_word(48, 1, 150));
      send(2, demand_word(49, 0, 150));
      send(3, demand_word(49, 1, 150));
      base  = grants_per_output[6];
      start = cycle;
      while (grants_per_output[6] < base + 100 && cycle - start < 1000)
        tick();
      start = cycle;
      while (grants_per_output[6] < base + 500 && cycle - start < 2000)
        tick();
      span = cycle - start;
      $display("FIGURE lane_burst_grants_per_kcycle %0d", 400 * 1000 / span);
      if (400 * 1000 / span < 900)
        fail($sformatf("one lane gave 400 grants in %0d cycles", span));
      drain(2000);
      land_mode[48] = 1;
      land_mode[49] = 1;
      return_all(48);
      return_all(49);
      drain(1000);
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      sweep_merge_order();

      allowance_probes();

      // Last, since it leaves grants on every slot of its ports below the
      // filler slots, which the sweep needs unused
      paced_output_inputs();
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: echo
    // =======================================================================

    task wait_slot_done(int port, int slot, int limit);
      longint start;
      start = cycle;
      while ((requested[port][slot] != 0 || return_queue.size() != 0 || !inputs_empty()) &&
             cycle - start < limit)
        tick();
      if (requested[port][slot] != 0)
        fail($sformatf("port %0d slot %0d still has %0d units requested", port, slot, requested[port][slot]));
      wait_cycles(12);
    endtask

    function void print_path_counts(int port, int slot, string label);
      string line;
      line = "";
      for (int path = 0; path < 8; path++)
        line = {line, $sformatf(" %0d", path_count[port][slot][path])};
      $display("NOTE: %s, grants per path:%s", label, line);
    endfunction

    task test_echo();
      int PORT = 26;
      int SLOT = 5;
      cycle_limit = 9000;
      wait_ready();
      write_config(REG_CREDIT_SIZE, 1);

      // A round and a quarter at the reset weights
      send(3, demand_word(PORT, SLOT, 40));
      wait_slot_done(PORT, SLOT, 600);
      for (int path = 0; path < 8; path++)
        if (path_count[PORT][SLOT][path] != 5)
          fail($sformatf("path %0d carried %0d of 40 grants at equal weights, expected 5", path,
                         path_count[PORT][SLOT][path]));
      print_path_counts(PORT, SLOT, "40 grants at weight 4");

      // Echo in mid-round, then more grants
      send(3, event_word(KIND_ECHO, PORT, SLOT, 3, 2, 0));
      send(3, demand_word(PORT, SLOT, 60));
      wait_slot_done(PORT, SLOT, 800);
      print_path_counts(PORT, SLOT, "after a level-2 echo on path 3");

      // Level 3, a restoring level 0 and level 1
      send(3, event_word(KIND_ECHO, PORT, SLOT, 6, 3, 0));
      send(3, event_word(KIND_ECHO, PORT, SLOT, 3, 0, 0));
      send(3, event_word(KIND_ECHO, PORT, SLOT, 0, 1, 0));
      send(3, demand_word(PORT, SLOT, 80));
      wait_slot_done(PORT, SLOT, 1000);
      print_path_counts(PORT, SLOT, "after echoes on paths 6, 3 and 0");

      // New configured weights, 0 acting as 1, and an echo of a zero weight
      write_config(REG_WEIGHTS, 32'h08F0_2100);
      send(3, demand_word(PORT, SLOT, 150));
      wait_slot_done(PORT, SLOT, 1500);
      send(3, event_word(KIND_ECHO, PORT, SLOT, 0, 0, 0));
      send(3, event_word(KIND_ECHO, PORT, SLOT, 5, 2, 0));
      send(3, demand_word(PORT, SLOT, 150));
      wait_slot_done(PORT, SLOT, 1500);
      print_path_counts(PORT, SLOT, "after WEIGHTS 0x08F02100");

      // An echo with reserved bits is dropped and changes no weight
      begin
        logic [95:0] word;
        word = event_word(KIND_ECHO, PORT, SLOT, 5, 3, 0);
        word[77] = 1'b1;
        send(3, word);
        send(3, demand_word(PORT, SLOT, 60));
        wait_slot_done(PORT, SLOT, 800);
      end
      write_config(REG_WEIGHTS, RESET_WEIGHTS);
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);

      // Grant lost: two units granted, one lost and granted again
      land_mode[60] = 0;
      send(7, demand_word(60, 11, 2));
      wait_slot_grants(60, 11, 1, 100);
      send(7, event_word(KIND_LOST, 60, 11, 0, 0, 1));
      wait_slot_grants(60, 11, 2, 100);
      wait_cycles(40);
      if (grants_per_slot[60][11] != 2 || units_per_port[60] != 3)
        fail($sformatf("grant lost: %0d grants of %0d units in all, expected 2 grants of 3 units",
                       grants_per_slot[60][11], units_per_port[60]));
      land_mode[60] = 1;
      return_all(60);
      drain(1000);
      sweep_older_first();
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: reset
    // =======================================================================

    task expect_refused(int id, string name);
      if (!ahb_result_error[id] || !ahb_result_two_cycle[id])
        fail($sformatf("%s: response error %0b two-cycle %0b, expected the ERROR response",
                       name, ahb_result_error[id], ahb_result_two_cycle[id]));
    endtask

    task expect_okay_at_once(int id, string name);
      if (ahb_result_error[id] || ahb_result_cycle[id] != ahb_address_cycle[id] + 1)
        fail($sformatf("%s: response error %0b after %0d cycles, expected OKAY after one",
                       name, ahb_result_error[id], ahb_result_cycle[id] - ahb_address_cycle[id]));
    endtask

    task test_reset();
      int          status_id;
      int          id_read;
      int          write_id;
      int          read_id;
      cycle_limit = 10000;

      // The run begins with the reset at minimum length from any state. A read
      // of STATUS is placed in the first cycle after it.
      tick();
      ahb_pipelined = 1'b1;
      status_id = ahb_issue(1'b1, 1'b0, REG_STATUS, '0, HSIZE_WORD, HTRANS_NONSEQ);
      id_read   = ahb_issue(1'b1, 1'b0, REG_ID, '0, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(id_read);
      if (ahb_result_data[status_id][0] !== 1'b1)
        fail($sformatf("STATUS read in the first cycle after the reset returned 0x%08h", ahb_result_data[status_id]));
      if (ahb_result_data[id_read] !== ID_VALUE)
        fail($sformatf("ID read behind it returned 0x%08h", ahb_result_data[id_read]));
      if (ahb_result_cycle[status_id] < reset_release + RESET_RELEASE + INIT_CYCLES)
        fail($sformatf("held read completed %0d cycles after the reset, before initialisation",
                       ahb_result_cycle[status_id] - reset_release));
      wait_ready();

      // Reset alone, with a write and a read in the first cycle after it
      ahb_pipelined = 1'b0;
      ahb_write(REG_CREDIT_SIZE, 5);
      ahb_write(REG_POOL_CAPACITY, 100);
      ahb_write(REG_WEIGHTS, 32'h1234_5678);
      begin
        logic [95:0] word;
        word = demand_word(3, 3, 1);
        word[95] = 1'b1;
        send(0, word);
      end
      send(1, demand_word(9, 1, 30));
      wait_cycles(40);
      pulse_reset(RESET_LENGTH);
      tick();
      ahb_pipelined = 1'b1;
      write_id = ahb_issue(1'b1, 1'b1, REG_CREDIT_SIZE, 9, HSIZE_WORD, HTRANS_NONSEQ);
      read_id  = ahb_issue(1'b1, 1'b0, REG_CREDIT_SIZE, '0, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(read_id);
      ahb_pipelined = 1'b0;
      if (ahb_result_data[read_id][9:0] !== 10'd9)
        fail($sformatf("write and read in the first cycle after the reset: CREDIT_SIZE reads %0d",
                       ahb_result_data[read_id][9:0]));
      if (ahb_result_cycle[write_id] < reset_release + RESET_RELEASE + INIT_CYCLES)
        fail("held write completed before initialisation");
      wait_ready();
      expect_register(REG_POOL_CAPACITY, RESET_CAPACITY, "POOL_CAPACITY after reset");
      expect_register(REG_WEIGHTS, RESET_WEIGHTS, "WEIGHTS after reset");
      expect_register(REG_MALFORMED, 0, "MALFORMED after reset");
      ahb_write(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);

      // A write held by wait states and cut by a reset is never performed
      pulse_reset(RESET_LENGTH);
      tick();
      write_id = ahb_issue(1'b1, 1'b1, REG_CREDIT_SIZE, 33, HSIZE_WORD, HTRANS_NONSEQ);
      wait_cycles(30);
      if (ahb_result_cycle.exists(write_id))
        fail("write completed while the block was initialising");
      pulse_reset(RESET_LENGTH);
      tick();
      read_id = ahb_issue(1'b1, 1'b0, REG_CREDIT_SIZE, '0, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(read_id);
      if (ahb_result_data[read_id][9:0] !== 10'(RESET_CREDIT_SIZE))
        fail($sformatf("write cut by a reset: CREDIT_SIZE reads %0d", ahb_result_data[read_id][9:0]));

      // A write during the reset is refused with ERROR and has no effect
      wait_ready();
      assert_reset();
      wait_cycles(RESET_ACTS - 1);
      write_id = ahb_issue(1'b1, 1'b1, REG_POOL_CAPACITY, 77, HSIZE_WORD, HTRANS_NONSEQ);
      wait_cycles(RESET_LENGTH - RESET_ACTS + 1);
      release_reset();
      ahb_wait(write_id);
      expect_refused(write_id, "write during the reset");
      wait_ready();
      expect_register(REG_POOL_CAPACITY, RESET_CAPACITY, "POOL_CAPACITY after a write in reset");

      // Long reset with a master that is not reset. Every NONSEQ and SEQ
      // transfer of the reset view is refused, IDLE and BUSY are answered
      // OKAY at once, and an event first offered at F+5 is not taken. A write
      // sampled at R is refused and the one behind it is held and performed.
      begin
        int busy_id;
        int sequential_id;
        int idle_id;
        int held_id;
        assert_reset();
        wait_cycles(RESET_APPLIED);
        send(1, demand_word(9, 2, 1));
        wait_cycles(RESET_ACTS - RESET_APPLIED);
        ahb_pipelined = 1'b1;
        write_id      = ahb_issue(1'b1, 1'b1, REG_POOL_CAPACITY, 55, HSIZE_WORD, HTRANS_NONSEQ);
        read_id       = ahb_issue(1'b1, 1'b0, REG_CREDIT_SIZE, '0, HSIZE_WORD, HTRANS_NONSEQ);
        busy_id       = ahb_issue(1'b1, 1'b0, REG_POOL_CAPACITY, '0, HSIZE_WORD, HTRANS_BUSY);
        sequential_id = ahb_issue(1'b1, 1'b0, REG_POOL_CAPACITY, '0, HSIZE_WORD, HTRANS_SEQ);
        idle_id       = ahb_issue(1'b1, 1'b0, REG_ID, '0, HSIZE_WORD, HTRANS_IDLE);
        ahb_wait(idle_id);
        expect_refused(write_id, "NONSEQ write in the reset view");
        expect_refused(read_id, "NONSEQ read in the reset view");
        expect_refused(sequential_id, "SEQ read in the reset view");
        expect_okay_at_once(busy_id, "BUSY in the reset view");
        expect_okay_at_once(idle_id, "IDLE in the reset view");
        wait_cycles(int'(reset_fall + RESET_LONG - cycle));
        release_reset();
        write_id = ahb_issue(1'b1, 1'b1, REG_WEIGHTS, 32'h1111_1111, HSIZE_WORD, HTRANS_NONSEQ);
        held_id  = ahb_issue(1'b1, 1'b1, REG_TIMEOUT, 66, HSIZE_WORD, HTRANS_NONSEQ);
        ahb_wait(held_id);
        ahb_pipelined = 1'b0;
        expect_refused(write_id, "write sampled at R");
        if (ahb_result_error[held_id] || ahb_result_cycle[held_id] < reset_release + RESET_RELEASE + INIT_CYCLES)
          fail($sformatf("write behind the one sampled at R: error %0b, completed %0d cycles after the reset",
                         ahb_result_error[held_id], ahb_result_cycle[held_id] - reset_release));
        wait_ready();
        expect_register(REG_POOL_CAPACITY, RESET_CAPACITY, "POOL_CAPACITY after a refused write");
        expect_register(REG_WEIGHTS, RESET_WEIGHTS, "WEIGHTS after a refused write");
        expect_register(REG_TIMEOUT, 66, "TIMEOUT written behind a refused write");
      end

      // Reset in mid-traffic, with events offered and grants held through it
      traffic        = TRAFFIC_WORKLOAD;
      demand_enable  = 1'b1;
      workload_units = 3 * RESET_CREDIT_SIZE;
      for (int index = 0; index < 8; index++)
        ready_percent[index] = 70;
      wait_cycles(500);
      pulse_reset(RESET_LENGTH);
      tick();
      write_id = ahb_issue(1'b1, 1'b1, REG_TIMEOUT, 90, HSIZE_WORD, HTRANS_NONSEQ);
      wait_ready();
      ahb_wait(write_id);
      expect_register(REG_TIMEOUT, 90, "TIMEOUT written in the first cycle after a reset in traffic");
      wait_cycles(500);
      demand_enable = 1'b0;
      for (int index = 0; index < 8; index++)
        ready_percent[index] = 100;
      drain(3000);
      traffic = TRAFFIC_NONE;
      check_pools_full(one_port_per_bank());

      // Reset with the grant path of every bank full, the outputs let go just
      // before the internal reset: nothing granted before it may leave after
      // it, and the pools start empty
      begin
        longint      received;
        logic [63:0] ports;
        ports = '0;
        for (int index = 0; index < 8; index++)
          ready_hold_until[index] = cycle + 100000;
        for (int bank = 0; bank < 8; bank++) begin
          ports[8 * bank + 2 * (bank % 4)] = 1'b1;
          for (int lane = 0; lane < 4; lane++)
            send(bank, demand_word(8 * bank + 2 * lane, 5, 10 * RESET_CREDIT_SIZE));
        end
        wait_accepted();
        wait_cycles(40);
        if (bus.gnt_valid !== 8'hFF)
          fail($sformatf("outputs held with grants waiting in every bank: gnt_valid %b", bus.gnt_valid));
        for (int index = 0; index < 8; index++)
          ready_hold_until[index] = cycle + 4;
        pulse_reset(RESET_LENGTH);
        wait_ready();
        received = grants_received;
        wait_cycles(40);
        if (grants_received != received)
          fail($sformatf("%0d grants left the outputs after a reset with no demand since",
                         grants_received - received));
        check_pools_full(ports);
      end

      // Reset as a grant leaves every output at F+4, the last edge before the
      // internal reset. The banks must not count that delivery after the
      // reset, or the bank age stops and no slot of the bank is reclaimed.
      begin
        logic [31:0] reclaimed;
        for (int index = 0; index < 8; index++)
          ready_hold_until[index] = cycle + 100000;
        for (int bank = 0; bank < 8; bank++)
          for (int lane = 0; lane < 4; lane++)
            send(bank, demand_word(8 * bank + 2 * lane + 1, 6, 10 * RESET_CREDIT_SIZE));
        wait_accepted();
        wait_cycles(40);
        if (bus.gnt_valid !== 8'hFF)
          fail($sformatf("outputs held with grants waiting in every bank: gnt_valid %b", bus.gnt_valid));

        // Outputs running from F+1 on
        for (int index = 0; index < 8; index++)
          ready_hold_until[index] = cycle + 1;
        assert_reset();
        wait_cycles(RESET_APPLIED - 1);

        // Pins read once the engine has driven gnt_ready for edge F+4
        #(period_ns / 4.0);
        if (bus.gnt_valid !== 8'hFF || bus.gnt_ready !== 8'hFF)
          fail($sformatf("transfer at edge F+4: gnt_valid %b gnt_ready %b, expected a grant leaving every output",
                         bus.gnt_valid, bus.gnt_ready));
        wait_cycles(RESET_LENGTH - RESET_APPLIED + 1);
        release_reset();
        wait_ready();

        // Timed-out slots on every lane, reclaimed at the cycles of a plain reset
        check_reclaim_cycles(2, 1'b0);
        ahb_read(REG_RECLAIMED, reclaimed);
        if (reclaimed != reclaimed_expected[31:0])
          fail($sformatf("reset with a grant leaving every output at F+4: %0d of %0d timed-out slots reclaimed after it",
                         reclaimed, reclaimed_expected));
        check_counters(1'b1);
      end

      // Reset longer than the minimum
      pulse_reset(40);
      wait_ready();
      send(2, demand_word(17, 4, 20));
      drain(500);
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: ahb
    // =======================================================================

    task ahb_expect_error(bit write, logic [31:0] address, logic [2:0] size);
      int id;
      id = ahb_issue(1'b1, write, address, 32'h0000_0155, size, HTRANS_NONSEQ);
      ahb_wait(id);
      if (!ahb_result_error[id] || !ahb_result_two_cycle[id])
        fail($sformatf("size %0d %s at 0x%02h: response error %0b two-cycle %0b", size,
                       write ? "write" : "read", address, ahb_result_error[id], ahb_result_two_cycle[id]));
    endtask

    task test_ahb();
      logic [31:0] value;
      logic [31:0] second;
      longint      start;
      longint      granted;
      longint      seen;
      int          id;
      int          id_read;
      cycle_limit = 8000;
      wait_ready();

      // Reset values
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_CREDIT_SIZE, RESET_CREDIT_SIZE, "CREDIT_SIZE");
      expect_register(REG_POOL_CAPACITY, RESET_CAPACITY, "POOL_CAPACITY");
      expect_register(REG_TIMEOUT, RESET_TIMEOUT, "TIMEOUT");
      expect_register(REG_PRESCALE, RESET_PRESCALE, "PRESCALE");
      expect_register(REG_WEIGHTS, RESET_WEIGHTS, "WEIGHTS");
      expect_register(REG_STATUS, 1, "STATUS");
      expect_register(REG_MALFORMED, 0, "MALFORMED");
      expect_register(REG_CLIPPED, 0, "CLIPPED");
      expect_register(REG_EMPTY_PICKS, 0, "EMPTY_PICKS");
      expect_register(REG_RECLAIMED, 0, "RECLAIMED");
      ahb_read(REG_TIME, value);
      if (longint'(value) < timer_low() - 1 || longint'(value) > timer_high() + 1)
        fail($sformatf("TIME reads %0d, expected %0d to %0d", value, timer_low(), timer_high()));

      // Every writable field. PRESCALE ends at 5, which must act as 64 once
      // the first tick interval after the reset has run out.
      begin
        logic [31:0] patterns [4];
        logic [31:0] addresses [5];
        addresses = '{REG_CREDIT_SIZE, REG_POOL_CAPACITY, REG_TIMEOUT, REG_WEIGHTS, REG_PRESCALE};
        patterns  = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
        for (int index = 0; index < 5; index++)
          for (int pattern = 0; pattern < 4; pattern++) begin
            ahb_write(addresses[index], patterns[pattern] & register_mask(addresses[index]));
            expect_register(addresses[index], patterns[pattern], $sformatf("register 0x%02h", addresses[index]));
          end
      end
      ahb_write(REG_PRESCALE, 5);
      ahb_write(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      ahb_write(REG_POOL_CAPACITY, RESET_CAPACITY);
      ahb_write(REG_TIMEOUT, RESET_TIMEOUT);
      ahb_write(REG_WEIGHTS, RESET_WEIGHTS);

      // Read-only and unmapped addresses
      ahb_write(REG_ID, 32'h0);
      ahb_write(REG_STATUS, 32'h0);
      ahb_write(REG_MALFORMED, 32'h5);
      ahb_write(REG_CLIPPED, 32'h5);
      ahb_write(REG_EMPTY_PICKS, 32'h5);
      ahb_write(REG_RECLAIMED, 32'h5);
      ahb_write(32'h30, 32'h1234);
      ahb_write(32'hFC, 32'h1234);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_STATUS, 1, "STATUS after a write");
      expect_register(REG_MALFORMED, 0, "MALFORMED after a write");
      expect_register(REG_CLIPPED, 0, "CLIPPED after a write");
      expect_register(REG_EMPTY_PICKS, 0, "EMPTY_PICKS after a write");
      expect_register(REG_RECLAIMED, 0, "RECLAIMED after a write");
      expect_register(32'h30, 0, "offset 0x30");
      expect_register(32'h80, 0, "offset 0x80");
      expect_register(32'hFC, 0, "offset 0xFC");
      expect_register(32'h0000_0104, RESET_CREDIT_SIZE, "CREDIT_SIZE at 0x104");
      expect_register(32'h0001_0000, ID_VALUE, "ID at 0x10000");

      // Transfers that are not performed
      id = ahb_issue(1'b0, 1'b1, REG_CREDIT_SIZE, 77, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(id);
      id = ahb_issue(1'b1, 1'b1, REG_CREDIT_SIZE, 78, HSIZE_WORD, HTRANS_IDLE);
      ahb_wait(id);
      id = ahb_issue(1'b1, 1'b1, REG_CREDIT_SIZE, 79, HSIZE_WORD, HTRANS_BUSY);
      ahb_wait(id);
      expect_register(REG_CREDIT_SIZE, RESET_CREDIT_SIZE, "CREDIT_SIZE after unselected, IDLE and BUSY writes");
      ahb_expect_error(1'b1, REG_CREDIT_SIZE, HSIZE_BYTE);
      ahb_expect_error(1'b1, REG_CREDIT_SIZE, HSIZE_HALF);
      ahb_expect_error(1'b1, REG_CREDIT_SIZE, 3'd3);
      ahb_expect_error(1'b0, REG_ID, HSIZE_HALF);
      expect_register(REG_CREDIT_SIZE, RESET_CREDIT_SIZE, "CREDIT_SIZE after ERROR writes");

      // Back-to-back transfers, the second a SEQ
      ahb_pipelined = 1'b1;
      id      = ahb_issue(1'b1, 1'b1, REG_TIMEOUT, 55, HSIZE_WORD, HTRANS_NONSEQ);
      id_read = ahb_issue(1'b1, 1'b0, REG_TIMEOUT, '0, HSIZE_WORD, HTRANS_NONSEQ);
      ahb_wait(id_read);
      if (ahb_result_data[id_read][7:0] !== 8'd55)
        fail($sformatf("read behind a write returned %0d", ahb_result_data[id_read][7:0]));
      id      = ahb_issue(1'b1, 1'b1, REG_TIMEOUT, 56, HSIZE_WORD, HTRANS_NONSEQ);
      id_read = ahb_issue(1'b1, 1'b1, REG_WEIGHTS, 32'h4444_4445, HSIZE_WORD, HTRANS_SEQ);
      ahb_wait(id_read);
      ahb_pipelined = 1'b0;
      expect_register(REG_TIMEOUT, 56, "TIMEOUT after a burst");
      expect_register(REG_WEIGHTS, 32'h4444_4445, "WEIGHTS after a burst");
      ahb_write(REG_TIMEOUT, RESET_TIMEOUT);
      ahb_write(REG_WEIGHTS, RESET_WEIGHTS);

      // Events with reserved bits set, one on each input
      for (int index = 0; index < 8; index++) begin
        logic [95:0] word;
        word = event_word(index % 4, 8 * index + 1, 2, 0, 0, 8);
        word[36 + 8 * index] = 1'b1;
        send(index, word);
      end
      begin
        logic [95:0] word;
        word = demand_word(5, 5, 8);
        word[95] = 1'b1;
        send(0, word);
      end
      wait_cycles(60);
      expect_register(REG_MALFORMED, 9, "MALFORMED");

      // CLIPPED: with no pool room the demands stay requested
      write_config(REG_POOL_CAPACITY, 0);
      land_mode[30] = 0;
      send(6, demand_word(30, 4, 1000));
      send(6, demand_word(30, 4, 100));
      send(6, demand_word(30, 4, 5));
      wait_cycles(40);
      expect_register(REG_CLIPPED, 2, "CLIPPED after demands over the slot limit");
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      wait_grants_quiet(40);
      if (port_outstanding[30] != SLOT_LIMIT_UNITS)
        fail($sformatf("slot at its limit granted %0d units, expected %0d", port_outstanding[30], SLOT_LIMIT_UNITS));
      send(6, demand_word(30, 4, 10));
      wait_cycles(30);
      send(6, event_word(KIND_LANDED, 30, 4, 0, 0, 100));
      wait_cycles(30);
      send(6, demand_word(30, 4, 200));
      wait_grants_quiet(40);
      expect_register(REG_CLIPPED, 4, "CLIPPED after demands against outstanding credit");
      land_mode[30] = 1;
      return_all(30);
      drain(1000);

      // CREDIT_SIZE 0 acts as 1
      write_config(REG_CREDIT_SIZE, 0);
      send(1, demand_word(5, 1, 3));
      drain(200);
      if (grants_per_slot[5][1] != 3)
        fail($sformatf("credit size 0: %0d grants for 3 units", grants_per_slot[5][1]));

      // Weight 0 acts as 1
      write_config(REG_WEIGHTS, 32'h0000_0000);
      write_config(REG_CREDIT_SIZE, 1);
      send(2, demand_word(6, 9, 60));
      drain(600);
      for (int path = 0; path < 8; path++)
        if (path_count[6][9][path] == 0)
          fail($sformatf("weights 0: path %0d never granted", path));
      write_config(REG_WEIGHTS, RESET_WEIGHTS);
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);

      // PRESCALE 5 acts as 64
      while (cycle < reset_release + RESET_RELEASE + RESET_PRESCALE + 80)
        tick();
      ahb_read(REG_TIME, value);
      start = cycle;

      // Register changes in mid-traffic
      traffic          = TRAFFIC_RANDOM;
      demand_enable    = 1'b1;
      random_percent   = 40;
      random_max_units = 40;
      wait_cycles(60);
      ahb_write(REG_CREDIT_SIZE, 8);
      wait_cycles(60);
      ahb_write(REG_POOL_CAPACITY, 512);
      wait_cycles(60);
      ahb_write(REG_WEIGHTS, 32'h1234_5678);
      wait_cycles(60);
      ahb_write(REG_TIMEOUT, 200);
      wait_cycles(60);
      ahb_write(REG_CREDIT_SIZE, 24);
      wait_cycles(60);
      ahb_write(REG_POOL_CAPACITY, RESET_CAPACITY);
      ahb_write(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      ahb_write(REG_WEIGHTS, RESET_WEIGHTS);
      wait_cycles(60);
      demand_enable = 1'b0;
      traffic       = TRAFFIC_NONE;
      drain(2000);
      ahb_read(REG_TIME, second);
      if (longint'(second - value) < (cycle - start) / 64 - 1 || longint'(second - value) > (cycle - start) / 64 + 1)
        fail($sformatf("PRESCALE 5: TIME advanced %0d in %0d cycles", second - value, cycle - start));

      // TIMEOUT 1 acts as 2: a grant in mid-interval is not reclaimed at the next tick
      ahb_write(REG_PRESCALE, 600);
      ahb_write(REG_TIMEOUT, 1);
      wait_cycles(64 + 300);
      land_mode[9] = 0;
      send(3, demand_word(9, 2, 1));
      wait_slot_grants(9, 2, 1, 100);
      granted = cycle;
      wait_reclaim(reclaimed_expected, granted + 600 - 16, granted + 3 * 600 + 600, "TIMEOUT 1", seen);
      model_reclaim(9, 2);
      land_mode[9] = 1;
      ahb_write(REG_TIMEOUT, RESET_TIMEOUT);

      // TIME under long prescales, each a power of two plus one: at most one
      // tick in a window of 40 cycles
      for (int bit_index = 6; bit_index < 16; bit_index++) begin
        logic [31:0] first_time;
        logic [31:0] second_time;
        ahb_write(REG_PRESCALE, (32'd1 << bit_index) + 1);
        wait_cycles(CONFIG_DELAY + 1);
        ahb_read(REG_TIME, first_time);
        wait_cycles(40);
        ahb_read(REG_TIME, second_time);
        if (second_time - first_time > 1)
          fail($sformatf("PRESCALE %0d: TIME advanced %0d in 40 cycles", (1 << bit_index) + 1,
                         second_time - first_time));
      end
      ahb_write(REG_PRESCALE, RESET_PRESCALE);
      check_pools_full(one_port_per_bank());
      expect_register(REG_EMPTY_PICKS, 0, "EMPTY_PICKS");
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: starve
    // =======================================================================

    // An event accepted in cycle A can be taken from its bank's queue in A+2
    localparam int QUEUE_FIRST_TAKE = 2;

    // First-grant demands to the idle port 42 (bank 5, lane 1) from inputs 0
    // to 6, one in every cycle with the inputs in turn. The inputs send
    // returns to a slot with nothing outstanding whenever they hold nothing
    // else, so the lane's event pointer always has other heads and the
    // priority of rule 1 is withheld after every eight first grants. Port 43
    // of the same lane keeps slots ready for the pick. Input 7 sends a
    // grant-lost event to port 43 and, behind it, a demand to the idle port
    // 46 of lane 3.
    localparam int STREAM_CYCLES = 240;
    localparam int STREAM_LOST   = 80;
    localparam int LOST_SLOT     = 100;

    // The grant-lost event is its input's only entry for lane 1 and is timed
    // by the bank's ev_credit pulses for input 7: it has left its queue by
    // the cycle before the second pulse after its acceptance, the demand to
    // port 46 being the only other entry. The demand may pass it, since it
    // addresses another port, and its first grant is only noted. Without
    // the bank pins the event is not timed.

    // A possible pick waits at most 16 cycles (section 7.3), so port 43 has a
    // grant dispatched in every 17 cycles at least. Its picked grants are the
    // bank's only ones, and the merge and the top hold each at most eight
    // cycles behind first grants, which delays them but keeps their rate.
    // Sixteen cycles are allowed for the stages to fill.
    localparam int STREAM_PICKED_MIN = (STREAM_CYCLES - 16) / (FORCED_WAIT_BOUND + 1);

    task starve_first_stream();
      int     stream_slot;
      longint before_picked;
      longint before_stream;
      longint lost_accepted;
      longint stream_start;
      longint picked;
      int     follow;
      int     skipped;
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      return_inputs = '0;
      for (int port = 40; port < 48; port++)
        land_mode[port] = 0;

      // One unit outstanding on the slot that will be lost, then port 43 busy
      send(7, demand_word(43, LOST_SLOT, 1));
      wait_slot_grants(43, LOST_SLOT, 1, 100);
      for (int slot = 0; slot < 5; slot++)
        send(slot, demand_word(43, slot, 600));
      wait_accepted();
      wait_cycles(8);

      stream_slot   = 0;
      skipped       = 0;
      lost_accepted = -1;
      freed_at[7].delete();
      freed_bank = 5;
      before_picked = grants_per_port[43];
      before_stream = grants_per_port[42];
      stream_start  = cycle;
      while (cycle < stream_start + STREAM_CYCLES) begin
        for (int index = 0; index < 7; index++) begin
          if (index == cycle % 7) begin
            for (int step = 0; step < LOST_SLOT; step++)
              if (requested[42][stream_slot] != 0 || demand_pending[42][stream_slot])
                stream_slot = (stream_slot + 1) % LOST_SLOT;
            if (requested[42][stream_slot] != 0 || demand_pending[42][stream_slot]) begin
              skipped++;
            end else begin
              send(index, demand_word(42, stream_slot, 1));
              stream_slot = (stream_slot + 1) % LOST_SLOT;
            end
          end else if (input_queue[index].size() == 0) begin
            send(index, event_word(KIND_LANDED, 42 + index % 2, FILLER_SLOT, 0, 0, 1));
          end
        end
        if (cycle == stream_start + STREAM_LOST) begin
          send(7, event_word(KIND_LOST, 43, LOST_SLOT, 0, 0, 1));
          send(7, demand_word(46, 0, 1));
          lost_accepted = cycle;
        end
        tick();
        if (lost_accepted == cycle - 1 && input_queue[7].size() != 1)
          fail("starve: the grant-lost event was not accepted at once");
      end
      picked = grants_per_port[43] - before_picked;
      if (skipped != 0)
        fail($sformatf("starve: %0d demands of the stream not sent, every slot of port 42 still requested",
                       skipped));
      $display("FIGURE stream_grants %0d", grants_per_port[42] - before_stream);
      $display("FIGURE stream_picked_grants %0d", picked);
      if (port_requested[43] == 0)
        fail("starve: port 43 ran out of requested units during the stream");
      if (picked < STREAM_PICKED_MIN)
        fail($sformatf("starve: %0d picked grants of bank 5 left in %0d cycles of first-grant demands, at least %0d required",
                       picked, STREAM_CYCLES, STREAM_PICKED_MIN));

      while ((latency_last[46][0] < 0 || (bank_pins && freed_at[7].size() < 2)) && cycle - lost_accepted < 400)
        tick();
      freed_bank = -1;
      follow = latency_last[46][0];
      if (latency_start[46][0] != lost_accepted + 1)
        fail("starve: the demand behind the grant-lost event was not measured as one to an idle port");
      else if (follow < 0)
        fail($sformatf("starve: the demand behind a grant-lost event of lane 1 has no first grant %0d cycles after the event",
                       cycle - lost_accepted));
      else
        $display("FIGURE lost_event_follow_cycles %0d", follow + 1);
      if (!bank_pins) begin
        note("starve: the grant-lost event is timed only with the bank pins, not in this build");
      end else if (freed_at[7].size() != 2) begin
        fail($sformatf("starve: bank 5 freed %0d entries of input 7 in %0d cycles after the grant-lost event, expected 2",
                       freed_at[7].size(), cycle - lost_accepted));
      end else begin
        lost_head_wait = int'(freed_at[7][1] - 1 - (lost_accepted + QUEUE_FIRST_TAKE) + 1);
        note($sformatf("starve: the grant-lost event of lane 1 was taken in its %0dth cycle as its input's lane head at most (bound %0d)",
                       lost_head_wait, HEAD_WAIT_BOUND));
        if (lost_head_wait > HEAD_WAIT_BOUND)
          fail($sformatf("starve: the grant-lost event of lane 1 accepted at cycle %0d left its queue by cycle %0d, in its %0dth cycle as the lane head at most, bound %0d",
                         lost_accepted, freed_at[7][1] - 1, lost_head_wait, HEAD_WAIT_BOUND));
      end

      return_inputs = 8'hFF;
      for (int port = 40; port < 48; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(3000);
      if (grants_per_slot[43][LOST_SLOT] != 2)
        fail($sformatf("starve: port 43 slot %0d has %0d grants, expected 2 with the lost unit granted again",
                       LOST_SLOT, grants_per_slot[43][LOST_SLOT]));
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
    endtask

    // Port 53 of bank 6 busy with picked grants, and one-unit demands to the
    // bank's seven other ports over all four lanes. Each demand must form a
    // first grant, so that its port stays idle, and each lane therefore has
    // at most four of them between the input and the output: a demand that
    // found the lane's four first-grant entries taken would only mark its
    // slot ready. The first window runs with output 6 ready, so the top's
    // queues pass every grant straight through and only the merge's count
    // acts. The second follows a hold of output 6 that fills the top's
    // queues of both classes, so that the top's own count acts.
    localparam int SHARE_BUSY_PORT  = 53;
    localparam int SHARE_LANE_LIMIT = 4;
    localparam int SHARE_CYCLES     = 90;
    localparam int SHARE_HOLD       = 32;

    // Output ready. A grant that the merge sends in cycle C leaves the
    // output in C+2, through the bank grant register and the skid buffer.
    // The five ready slots of port 53 keep a picked grant waiting in its
    // lane, and its credit returns long before the next one is due, so a
    // picked grant can be sent in every cycle. The merge sent no first grant
    // before F-2, where F is the cycle in which the stream's first grant
    // leaves, so it sends at most eight first grants, in F-2 to F+5, before
    // the picked grant, which leaves by F+8, and the later ones leave nine
    // cycles apart. With a first grant waiting in every cycle the merge
    // sends a picked grant in no other cycle, so the window carries one
    // grant of port 53 in every nine cycles and first grants in the rest.
    localparam int MERGE_FIRST_WAIT = PICKED_PASS_LIMIT;
    localparam int MERGE_FIRST_MIN  = SHARE_CYCLES - SHARE_CYCLES / (PICKED_PASS_LIMIT + 1);

    // Output released in cycle R. The skid buffer sends its two held grants
    // in R and R+1, and its ready is a register, so the queues move into it
    // again from R+1. The head of the top's grant queue then moves after
    // eight first grants, in R+9, and leaves in R+10, and each later one
    // nine cycles after the one before. That queue holds four grants at the
    // release and never runs empty, because the bank has the freed entry
    // back three cycles after the move and sends a picked grant within nine
    // cycles of that. Apart from the two held grants, the window carries
    // first grants in every cycle without a grant of port 53.
    localparam int QUEUE_FIRST_WAIT = 2 + PICKED_PASS_LIMIT;
    localparam int QUEUE_FIRST_MIN  = SHARE_CYCLES - 2 -
                                      (SHARE_CYCLES - QUEUE_FIRST_WAIT + PICKED_PASS_LIMIT) / (PICKED_PASS_LIMIT + 1);

    int     share_sent [64];
    longint share_granted [64];
    int     share_slot [64];
    int     share_input;
    int     share_turn [4];

    function int share_in_flight(int lane);
      int count;
      count = 0;
      for (int port = 48 + 2 * lane; port < 50 + 2 * lane; port++)
        if (port != SHARE_BUSY_PORT)
          count += share_sent[port] - int'(grants_per_port[port] - share_granted[port]);
      return count;
    endfunction

    function longint share_first_grants();
      longint count;
      count = 0;
      for (int port = 48; port < 56; port++)
        if (port != SHARE_BUSY_PORT)
          count += grants_per_port[port] - share_granted[port];
      return count;
    endfunction

    // Every lane topped up to its limit, with the inputs in turn
    function void share_top_up();
      for (int lane = 0; lane < 4; lane++) begin
        while (share_in_flight(lane) < SHARE_LANE_LIMIT) begin
          int port;
          int slot;
          int index;
          index = -1;
          for (int step = 0; step < 8 && index < 0; step++)
            if (input_queue[(share_input + step) % 8].size() == 0)
              index = (share_input + step) % 8;
          if (index < 0)
            return;
          share_input = (index + 1) % 8;
          port = 48 + 2 * lane + share_turn[lane];
          if (port == SHARE_BUSY_PORT)
            port = 48 + 2 * lane + 1 - share_turn[lane];
          share_turn[lane] = 1 - share_turn[lane];
          slot = share_slot[port];
          while (requested[port][slot] != 0 || demand_pending[port][slot])
            slot = (slot + 1) % FILLER_SLOT;
          share_slot[port] = (slot + 1) % FILLER_SLOT;
          send(index, demand_word(port, slot, 1));
          share_sent[port]++;
        end
      end
    endfunction

    // Streams to the end of the window that starts in the given cycle and
    // checks the grants of port 53 on output 6 in it: the first by start +
    // first_wait, each later one at most nine cycles after the one before
    task share_window(string name, longint start, int first_wait, longint first_base, int first_min);
      longint busy_seen;
      longint deadline;
      longint last_busy;
      longint picked;
      longint firsts;
      int     gap_max;
      int     wait_seen;
      bit     missed;
      busy_seen = grants_per_port[SHARE_BUSY_PORT];
      deadline  = start + first_wait;
      last_busy = -1;
      picked    = 0;
      gap_max   = 0;
      wait_seen = -1;
      missed    = 1'b0;
      while (1) begin
        longint granted_at;
        granted_at = cycle - 1;
        if (grants_per_port[SHARE_BUSY_PORT] != busy_seen) begin
          busy_seen = grants_per_port[SHARE_BUSY_PORT];
          if (granted_at >= start) begin
            picked++;
            if (last_busy < 0)
              wait_seen = int'(granted_at - start);
            else
              gap_max = max_int(gap_max, int'(granted_at - last_busy));
            last_busy = granted_at;
            deadline  = granted_at + PICKED_PASS_LIMIT + 1;
          end
        end
        if (granted_at > deadline && !missed) begin
          missed = 1'b1;
          if (last_busy < 0)
            fail($sformatf("starve: %s window, no grant of port %0d on output 6 by cycle %0d of the window",
                           name, SHARE_BUSY_PORT, first_wait));
          else
            fail($sformatf("starve: %s window, no grant of port %0d on output 6 in the %0d cycles after the one in cycle %0d of the window",
                           name, SHARE_BUSY_PORT, PICKED_PASS_LIMIT + 1, last_busy - start));
        end
        if (cycle >= start + SHARE_CYCLES)
          break;
        share_top_up();
        tick();
      end
      firsts = share_first_grants() - first_base;
      $display("FIGURE %s_window_first_grants %0d", name, firsts);
      $display("FIGURE %s_window_picked_grants %0d", name, picked);
      $display("FIGURE %s_window_first_picked_cycle %0d", name, wait_seen);
      $display("FIGURE %s_window_picked_gap_max %0d", name, gap_max);
      if (firsts < first_min)
        fail($sformatf("starve: %s window, %0d first grants on output 6 in %0d cycles, at least %0d with the merge full",
                       name, firsts, SHARE_CYCLES, first_min));
      if (port_requested[SHARE_BUSY_PORT] == 0)
        fail($sformatf("starve: %s window, port %0d ran out of requested units", name, SHARE_BUSY_PORT));
    endtask

    task starve_picked_share();
      longint start;
      longint first_base;
      int     in_flight;
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      for (int port = 48; port < 56; port++) begin
        land_mode[port]     = 0;
        share_sent[port]    = 0;
        share_granted[port] = grants_per_port[port];
        share_slot[port]    = 0;
      end
      share_input = 0;
      for (int lane = 0; lane < 4; lane++)
        share_turn[lane] = 0;

      // Port 53 busy
      for (int slot = 0; slot < 5; slot++)
        send(slot, demand_word(SHARE_BUSY_PORT, slot, 600));
      wait_accepted();
      wait_cycles(16);

      // Stream up to its first grant on the output
      start = cycle;
      while (share_first_grants() == 0 && cycle - start < 40) begin
        share_top_up();
        tick();
      end
      if (share_first_grants() != 1) begin
        fail($sformatf("starve: %0d first grants of the stream on output 6 in its first cycle",
                       share_first_grants()));
        return;
      end
      share_window("merge", cycle - 1, MERGE_FIRST_WAIT, 0, MERGE_FIRST_MIN);

      // Output 6 held
      start               = cycle + SHARE_HOLD;
      ready_hold_until[6] = start;
      while (cycle < start) begin
        share_top_up();
        tick();
      end
      first_base = share_first_grants();
      share_window("queue", start, QUEUE_FIRST_WAIT, first_base, QUEUE_FIRST_MIN);

      // Every first grant of the stream arrives
      start = cycle;
      do begin
        tick();
        in_flight = share_in_flight(0) + share_in_flight(1) + share_in_flight(2) + share_in_flight(3);
      end while (in_flight != 0 && cycle - start < 200);
      for (int port = 48; port < 56; port++)
        if (port != SHARE_BUSY_PORT && grants_per_port[port] - share_granted[port] != share_sent[port])
          fail($sformatf("starve: port %0d has %0d grants for %0d one-unit demands", port,
                         grants_per_port[port] - share_granted[port], share_sent[port]));

      for (int port = 48; port < 56; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(3000);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
    endtask

    // Incasts to lane 1 of bank 2 in a stream, alternating its ports. Port 18
    // keeps four slots of 1,023 units ready, at the largest capacity, so a
    // pick is possible on the lane throughout, and its incasts (twice
    // CREDIT_SIZE or 1,023 units) are not of the first-grant class. Port 19
    // has no ready slot, and its incasts (1 unit or CREDIT_SIZE) and its
    // one-unit demands between them are of that class. Between the incasts
    // each input sends an event to port 19 in every other cycle while it
    // holds nothing else: inputs 3 and 7 an echo, the others a demand, or a
    // return while their queue holds an entry for port 18. The demands keep
    // rule 1 busy, so that the lane withholds its priority again and again
    // while the entries for port 18 and the echoes wait for rule 4.
    //
    // Every event of the stream is for lane 1, so the lane takes at most one
    // entry of an input's queue in a cycle, and the bank pulses that input's
    // ev_credit in the next cycle. Each pulse thus dates one take, and it
    // names the entry because the queue gives its entries up in the order in
    // which they came. An entry to port 18 leaves only as its input's lane
    // head, and only a demand to port 19, or a return or echo to port 19
    // that such a demand holds, can pass it by rule 1. A demand to port 19 is
    // therefore sent only to an input whose queue holds nothing for port 18.
    // Each lane head is timed from the cycle in which it became the head,
    // its first cycle in the queue or the one after the take of the entry
    // before it.
    //
    // Without the bank pins the takes are not seen. The inputs then send
    // their demands to port 19 whenever they hold nothing, also past entries
    // for port 18, and the heads are not timed. Only the grants of port 18
    // are then known to be picked grants, and the pick can serve port 19
    // between two of them.
    localparam int INCAST_STREAM_PORT = 18;
    localparam int INCAST_STREAM      = 28;
    localparam int STREAM_RECORDS     = 2048;
    localparam int STREAM_BANK        = INCAST_STREAM_PORT / 8;

    // A picked grant of the lane leaves at most 16 cycles of dispatch wait,
    // and eight cycles each behind first grants at the merge and at the top,
    // after the one before it. The pick takes the lane's ports in turn, so
    // every second one at least is for port 18.
    localparam int STREAM_PICKED_GAP = FORCED_WAIT_BOUND + 1 + 2 * PICKED_PASS_LIMIT;
    localparam int STREAM_PORT_GAP   = 2 * (FORCED_WAIT_BOUND + 1) + 2 * PICKED_PASS_LIMIT;

    // Cycles from one incast to the next, or more while an input holds an
    // event or, before an incast to port 19, an entry for port 18
    function int stream_gap(int number);
      case (number % 12)
        0, 6:    return 12;
        1, 9:    return 10;
        2:       return 14;
        3, 10:   return 8;
        4, 5, 8: return 2;
        7:       return 16;
        default: return 11;
      endcase
    endfunction

    // Events of the stream, each in its input's queue from its acceptance
    // until the pulse of its take
    int     record_input [STREAM_RECORDS];
    int     record_port [STREAM_RECORDS];
    int     record_older [STREAM_RECORDS];
    longint record_accepted [STREAM_RECORDS];
    longint record_head [STREAM_RECORDS];
    longint record_taken [STREAM_RECORDS];
    int     record_count;
    int     stream_pending [8];
    int     stream_queued [8][$];
    longint stream_last_take [8];

    // Results, for the trace build's report
    int     heads_timed;
    int     head_worst;
    int     entry_worst;
    int     lost_head_wait;

    function int stream_record(int input_index, int port);
      int number;
      number = record_count;
      if (number >= STREAM_RECORDS) begin
        fail("starve: incast stream ran out of records");
        return STREAM_RECORDS - 1;
      end
      record_count++;
      record_input[number]    = input_index;
      record_port[number]     = port;
      record_older[number]    = 0;
      record_accepted[number] = -1;
      record_head[number]     = -1;
      record_taken[number]    = -1;
      stream_pending[input_index] = number;
      return number;
    endfunction

    // A slot with room for the units and nothing requested or in flight
    function int stream_slot(int port, int units);
      for (int step = 0; step < FILLER_SLOT; step++) begin
        int slot;
        slot = incast_next_slot[port];
        incast_next_slot[port] = (slot + 1) % FILLER_SLOT;
        if (slot != BURST_ECHO_SLOT && requested[port][slot] == 0 && !demand_pending[port][slot] &&
            !latency_armed[port][slot] && outstanding[port][slot] + units <= SLOT_LIMIT_UNITS) begin
          demand_pending[port][slot] = 1'b1;
          return slot;
        end
      end
      fail($sformatf("starve: port %0d has no slot left for %0d units", port, units));
      return 0;
    endfunction

    // The input holds nothing, and for a demand to port 19 its queue in the
    // bank holds nothing for port 18
    function bit stream_ready(int input_index, int port);
      if (input_queue[input_index].size() != 0)
        return 1'b0;
      if (bank_pins && port != INCAST_STREAM_PORT)
        foreach (stream_queued[input_index][item])
          if (record_port[stream_queued[input_index][item]] == INCAST_STREAM_PORT)
            return 1'b0;
      return 1'b1;
    endfunction

    // Acceptances of the cycle before, then the takes that the bank's pulses
    // date, each one cycle before its pulse
    function void stream_follow();
      for (int index = 0; index < 8; index++) begin
        if (stream_pending[index] >= 0 && input_queue[index].size() == 0) begin
          int number;
          number = stream_pending[index];
          record_accepted[number] = cycle - 1;
          record_older[number]    = stream_queued[index].size();
          if (bank_pins)
            stream_queued[index].push_back(number);
          stream_pending[index] = -1;
        end
        while (freed_at[index].size() != 0) begin
          longint taken;
          int     number;
          taken = freed_at[index].pop_front() - 1;
          if (stream_queued[index].size() == 0) begin
            fail($sformatf("starve: bank %0d freed an entry of input %0d at cycle %0d, which has none queued",
                           STREAM_BANK, index, taken));
            continue;
          end
          number = stream_queued[index].pop_front();
          record_taken[number] = taken;
          record_head[number]  = record_accepted[number] + QUEUE_FIRST_TAKE;
          if (stream_last_take[index] + 1 > record_head[number])
            record_head[number] = stream_last_take[index] + 1;
          stream_last_take[index] = taken;
          if (taken < record_accepted[number] + QUEUE_FIRST_TAKE)
            fail($sformatf("starve: event to port %0d on input %0d accepted at cycle %0d left its queue at cycle %0d",
                           record_port[number], index, record_accepted[number], taken));
        end
      end
    endfunction

    task starve_incast_stream();
      int     incasts;
      int     size;
      int     lane;
      int     takes;
      int     gap_worst;
      int     picked;
      int     pick_slots [4];
      int     pick_left;
      longint due;
      longint start;
      longint first_incast;
      longint last_incast;
      longint previous;
      size         = credit_size_effective(cfg_credit_size);
      lane         = INCAST_STREAM_PORT / 2;
      first_incast = -1;
      last_incast  = -1;
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      return_inputs = '0;
      for (int port = 16; port < 24; port++)
        land_mode[port] = 0;
      for (int port = 19; port < 24; port++)
        if (!port_idle(port))
          fail($sformatf("starve: port %0d is not idle before the incast stream", port));
      for (int index = 0; index < 8; index++) begin
        stream_pending[index] = -1;
        stream_queued[index].delete();
        stream_last_take[index] = -1;
      end
      record_count = 0;

      // A pick possible on the lane throughout
      for (int slot = 0; slot < 4; slot++) begin
        pick_slots[slot] = stream_slot(INCAST_STREAM_PORT, SLOT_LIMIT_UNITS);
        send(slot, demand_word(INCAST_STREAM_PORT, pick_slots[slot], SLOT_LIMIT_UNITS));
      end
      wait_accepted();
      wait_cycles(12);
      picked_log_on   = 1'b1;
      picked_by_class = bank_pins;
      picked_port     = bank_pins ? -1 : INCAST_STREAM_PORT;
      picked_out[lane].delete();
      for (int index = 0; index < 8; index++)
        freed_at[index].delete();
      freed_bank = STREAM_BANK;

      incasts = 0;
      due     = cycle + 4;
      start   = cycle;
      while (1) begin
        bit ready;
        int port;
        port  = INCAST_STREAM_PORT + incasts % 2;
        ready = 1'b1;
        for (int index = 0; index < 8; index++)
          ready &= stream_ready(index, port);
        if (incasts >= INCAST_STREAM && inputs_empty())
          break;
        if (incasts < INCAST_STREAM && cycle >= due && ready) begin
          for (int index = 0; index < 8; index++) begin
            int units;
            int slot;
            if (port == INCAST_STREAM_PORT)
              units = (incasts % 4 == 0) ? SLOT_LIMIT_UNITS : 2 * size;
            else
              units = (incasts % 4 == 1) ? 1 : size;
            slot = stream_slot(port, units);
            void'(stream_record(index, port));
            send(index, demand_word(port, slot, units));
          end
          incasts++;
          due = cycle + stream_gap(incasts);
          if (first_incast < 0)
            first_incast = cycle;
          last_incast = cycle;
        end else if (incasts < INCAST_STREAM && cycle + 3 < due) begin
          for (int index = 0; index < 8; index++) begin
            if (input_queue[index].size() != 0 || (cycle + index) % 2 != 0)
              continue;
            port = INCAST_STREAM_PORT + 1;
            void'(stream_record(index, port));
            if (index % 4 == 3)
              send(index, event_word(KIND_ECHO, port, BURST_ECHO_SLOT, index, 1, 0));
            else if (stream_ready(index, port))
              send(index, demand_word(port, stream_slot(port, 1), 1));
            else
              send(index, event_word(KIND_LANDED, port, FILLER_SLOT + index, 0, 0, 1));
          end
        end
        tick();
        stream_follow();
        if (cycle - start > 8000) begin
          fail("starve: incast stream did not end in 8,000 cycles");
          break;
        end
      end

      // Every event of the stream taken
      start = cycle;
      while (cycle - start < 4 * HEAD_WAIT_BOUND) begin
        bit waiting;
        waiting = 1'b0;
        for (int index = 0; index < 8; index++)
          waiting |= stream_queued[index].size() != 0;
        if (!waiting)
          break;
        tick();
        stream_follow();
      end
      freed_bank = -1;

      // The pick's slots kept port 18 ready throughout, with room for the
      // picked grants on their way to the output
      pick_left = 0;
      for (int slot = 0; slot < 4; slot++)
        pick_left += requested[INCAST_STREAM_PORT][pick_slots[slot]];
      if (pick_left < 16 * size)
        fail($sformatf("starve: port %0d has %0d units left on its four slots, too few to stay ready",
                       INCAST_STREAM_PORT, pick_left));

      // Wait of each event at the head of its queue, and in its queue
      head_worst  = 0;
      entry_worst = 0;
      takes       = 0;
      for (int number = 0; number < record_count && bank_pins; number++) begin
        int wait_head;
        int wait_entry;
        if (record_accepted[number] < 0 || record_taken[number] < 0) begin
          fail($sformatf("starve: incast stream event to port %0d on input %0d, accepted at cycle %0d, not taken",
                         record_port[number], record_input[number], record_accepted[number]));
          continue;
        end
        takes++;
        wait_head  = int'(record_taken[number] - record_head[number] + 1);
        wait_entry = int'(record_taken[number] - record_accepted[number] - QUEUE_FIRST_TAKE + 1);
        head_worst  = max_int(head_worst, wait_head);
        entry_worst = max_int(entry_worst, wait_entry);
        if (wait_head > HEAD_WAIT_BOUND)
          fail($sformatf("starve: event to port %0d on input %0d accepted at cycle %0d became its input's lane head at cycle %0d and was taken at cycle %0d, in its %0dth cycle as the head, bound %0d",
                         record_port[number], record_input[number], record_accepted[number], record_head[number],
                         record_taken[number], wait_head, HEAD_WAIT_BOUND));
        if (wait_entry > HEAD_WAIT_BOUND * (record_older[number] + 1))
          fail($sformatf("starve: event to port %0d on input %0d accepted at cycle %0d behind %0d older entries was taken at cycle %0d, in its %0dth cycle in the queue, bound %0d",
                         record_port[number], record_input[number], record_accepted[number], record_older[number],
                         record_taken[number], wait_entry, HEAD_WAIT_BOUND * (record_older[number] + 1)));
      end

      // Picked grants of the lane at the output while the stream ran. A pick
      // stays possible throughout, so the gaps from the first incast and to
      // the last one count too.
      gap_worst = 0;
      picked    = 0;
      previous  = first_incast;
      foreach (picked_out[lane][item]) begin
        longint at;
        at = picked_out[lane][item];
        if (at < first_incast || at > last_incast + LATENCY_BOUND)
          continue;
        gap_worst = max_int(gap_worst, int'(at - previous));
        previous = at;
        picked++;
      end
      gap_worst = max_int(gap_worst, int'(last_incast - previous));
      picked_log_on   = 1'b0;
      picked_by_class = 1'b0;
      picked_port     = -1;
      picked_out[lane].delete();

      note($sformatf("starve: incast stream of %0d incasts to ports %0d and %0d in cycles %0d to %0d, %0d events to the lane",
                     incasts, INCAST_STREAM_PORT, INCAST_STREAM_PORT + 1, first_incast, last_incast, record_count));
      if (bank_pins) begin
        heads_timed = takes;
        note($sformatf("starve: incast stream, %0d events taken, worst lane head taken in its %0dth cycle as the head (bound %0d), worst entry in its %0dth cycle in the queue",
                       takes, head_worst, HEAD_WAIT_BOUND, entry_worst));
        note($sformatf("starve: incast stream, %0d picked grants of the lane, worst gap %0d cycles at the output (bound %0d)",
                       picked, gap_worst, STREAM_PICKED_GAP));
        if (gap_worst > STREAM_PICKED_GAP)
          fail($sformatf("starve: incast stream, %0d cycles between two picked grants of the lane at the output, bound %0d",
                         gap_worst, STREAM_PICKED_GAP));
      end else begin
        note("starve: incast stream, the lane heads are timed only with the bank pins, not in this build");
        note($sformatf("starve: incast stream, %0d picked grants of port %0d, worst gap %0d cycles at the output (bound %0d)",
                       picked, INCAST_STREAM_PORT, gap_worst, STREAM_PORT_GAP));
        if (gap_worst > STREAM_PORT_GAP)
          fail($sformatf("starve: incast stream, %0d cycles between two picked grants of port %0d at the output, bound %0d",
                         gap_worst, INCAST_STREAM_PORT, STREAM_PORT_GAP));
      end
      if (picked == 0)
        fail("starve: incast stream, no picked grant of the lane while it ran");

      return_inputs = 8'hFF;
      for (int port = 16; port < 24; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      write_config(REG_CREDIT_SIZE, SLOT_LIMIT_UNITS);
      drain(4000);
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
    endtask

    task test_starve();
      int PORT = 35;
      longint start;
      longint accepted;
      cycle_limit = 8000;
      wait_ready();

      // Slot 0 waits for picked grants while input 2 keeps the lane busy
      send(5, demand_word(PORT, 0, 64));
      wait_accepted();
      return_inputs    = '0;
      starve_input     = 2;
      starve_port      = PORT;
      starve_slot_next = 1;
      traffic          = TRAFFIC_STARVE;
      start            = cycle;
      accepted         = events_per_input[2];
      while (requested[PORT][0] != 0 && cycle - start < 1500)
        tick();
      if (requested[PORT][0] != 0)
        fail($sformatf("slot 0 of port %0d still waits for %0d units after %0d cycles of one-unit demands",
                       PORT, requested[PORT][0], cycle - start));
      $display("FIGURE starved_slot_wait_cycles %0d", cycle - start);
      wait_cycles(200);
      $display("FIGURE starve_input_events_per_kcycle %0d",
               (events_per_input[2] - accepted) * 1000 / (cycle - start));
      traffic       = TRAFFIC_NONE;
      return_inputs = 8'hFF;
      drain(1000);
      starve_first_stream();
      starve_picked_share();
      starve_incast_stream();
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: order
    // =======================================================================

    localparam int ORDER_CREDIT    = 1000;
    localparam int ORDER_DEMAND    = 100;
    localparam int ORDER_SLOT      = 40;
    localparam int ORDER_STREAM    = 96;
    localparam int HOLD_PORT       = 18;
    localparam int HOLD_SLOT       = 70;
    localparam int HOLD_TRIALS     = 8;
    localparam int HOLD_SPACING    = 37;
    localparam int LANE_HEAD_PORT  = 40;
    localparam int LANE_HEAD_SLOT  = 80;
    localparam int LANE_HEAD_DELAY = 6;
    localparam int WIDE_PORT       = 30;
    localparam int WIDE_UNITS      = 8192;

    task test_order();
      longint start;
      longint burst_grants [8][96];
      longint order_units [32];
      cycle_limit = 8000;
      wait_ready();

      // A return and a demand back to back on one input: taken in order, the
      // return makes room and the demand is not cut
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < 8; index++) begin
          land_mode[8 * index + 3] = 0;
          send(index, demand_word(8 * index + 3, 30 + round, 1000));
        end
        drain(1500);
        for (int index = 0; index < 8; index++) begin
          send(index, event_word(KIND_LANDED, 8 * index + 3, 30 + round, 0, 0, 500));
          send(index, demand_word(8 * index + 3, 30 + round, 500));
        end
        drain(1500);
        for (int index = 0; index < 8; index++) begin
          land_mode[8 * index + 3] = 1;
          return_all(8 * index + 3);
        end
        drain(1000);
      end
      expect_register(REG_CLIPPED, 0, "CLIPPED after returns and demands in order");

      // Paced one-unit demands from one input form first grants in order
      for (int slot = 50; slot < 66; slot++) begin
        send(2, demand_word(20, slot, 1));
        wait_cycles(4);
      end
      drain(200);
      for (int slot = 50; slot < 66; slot++)
        if (grants_per_slot[20][slot] != 1)
          fail($sformatf("port 20 slot %0d: %0d grants for one unit", slot, grants_per_slot[20][slot]));

      // Event pointer of every lane. A return on input 3 leaves the pointer
      // there. After idle cycles a demand on input 1 and the return of the
      // slot's whole credit on input 5 come in one cycle, and the return must
      // go first, so that the slot limit does not cut the demand.
      write_config(REG_CREDIT_SIZE, ORDER_CREDIT);
      write_config(REG_POOL_CAPACITY, ORDER_CREDIT);
      for (int lane = 0; lane < 32; lane++) begin
        int port;
        port = 2 * lane + (lane / 4) % 2;
        land_mode[port] = 0;
        order_units[lane] = units_per_port[port];
        send(lane % 8, demand_word(port, ORDER_SLOT, ORDER_CREDIT));
      end
      wait_accepted();
      wait_grants_quiet(20);
      for (int lane = 0; lane < 32; lane++) begin
        int port;
        port = 2 * lane + (lane / 4) % 2;
        if (outstanding[port][ORDER_SLOT] != ORDER_CREDIT || port_outstanding[port] != ORDER_CREDIT)
          fail($sformatf("port %0d slot %0d holds %0d units, expected the whole pool of %0d", port, ORDER_SLOT,
                         outstanding[port][ORDER_SLOT], ORDER_CREDIT));
        send(3, event_word(KIND_LANDED, port, FILLER_SLOT, 0, 0, 1));
        wait_cycles(4);
        send(1, demand_word(port, ORDER_SLOT, ORDER_DEMAND));
        send(5, event_word(KIND_LANDED, port, ORDER_SLOT, 0, 0, ORDER_CREDIT));
        tick();
        if (!inputs_empty())
          fail($sformatf("lane of port %0d: the demand and the return were not accepted in one cycle", port));
        wait_accepted();
        // The bench applies one cycle's events in input order and so cut the
        // demand, which the lane takes after the return
        if (requested[port][ORDER_SLOT] < ORDER_DEMAND) begin
          int cut;
          cut = ORDER_DEMAND - requested[port][ORDER_SLOT];
          requested[port][ORDER_SLOT] += cut;
          port_requested[port]        += cut;
          total_requested             += cut;
          clipped_expected--;
        end
      end
      wait_grants_quiet(20);
      for (int lane = 0; lane < 32; lane++) begin
        int port;
        port = 2 * lane + (lane / 4) % 2;
        if (units_per_port[port] - order_units[lane] != ORDER_CREDIT + ORDER_DEMAND)
          fail($sformatf("port %0d granted %0d units for a demand of %0d taken after the return, expected %0d",
                         port, units_per_port[port] - order_units[lane] - ORDER_CREDIT, ORDER_DEMAND,
                         ORDER_DEMAND));
        land_mode[port] = 1;
        return_all(port);
      end
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      write_config(REG_POOL_CAPACITY, RESET_CAPACITY);
      drain(1000);
      expect_register(REG_CLIPPED, clipped_expected, "CLIPPED after demands taken after their slot's return");

      // Holding entries. Seven inputs keep lane 1 of bank 2 busy with
      // returns to port 19 while input 1 queues three returns to port 18 and
      // then a demand to it. Every trial starts at another point of the event
      // round robin, so each entry of the queue holds one of the returns.
      land_mode[HOLD_PORT] = 0;
      for (int index = 0; index < 8; index++)
        if (index != 1)
          for (int step = 0; step < 48; step++)
            send(index, event_word(KIND_LANDED, HOLD_PORT + 1, FILLER_SLOT, 0, 0, 1));
      wait_cycles(12);
      for (int trial = 0; trial < HOLD_TRIALS; trial++) begin
        latency_last[HOLD_PORT][HOLD_SLOT + trial] = -1;
        for (int step = 0; step < QUEUE_ENTRIES - 1; step++) begin
          send(1, event_word(KIND_LANDED, HOLD_PORT, FILLER_SLOT, 0, 0, 1));
          tick();
        end
        send(1, demand_word(HOLD_PORT, HOLD_SLOT + trial, 1));
        tick();
        if (input_queue[1].size() != 0)
          fail($sformatf("holding entries, trial %0d: input 1 did not take its four events in four cycles", trial));
        wait_cycles(HOLD_SPACING - QUEUE_ENTRIES);
      end
      wait_accepted();
      wait_cycles(20);
      begin
        int worst;
        worst = 0;
        for (int trial = 0; trial < HOLD_TRIALS; trial++) begin
          int latency;
          latency = latency_last[HOLD_PORT][HOLD_SLOT + trial];
          worst   = max_int(worst, latency);
          if (latency < 0)
            fail($sformatf("holding entries: demand to idle port %0d slot %0d got no first grant", HOLD_PORT,
                           HOLD_SLOT + trial));
          else if (latency > LATENCY_LONE + QUEUE_ENTRIES - 1)
            fail($sformatf("holding entries: demand to idle port %0d behind three returns of its input got its first grant after %0d cycles, expected at most %0d",
                           HOLD_PORT, latency, LATENCY_LONE + QUEUE_ENTRIES - 1));
        end
        note($sformatf("holding entries: worst first grant behind three returns after %0d cycles", worst));
      end
      land_mode[HOLD_PORT] = 1;
      return_all(HOLD_PORT);
      drain(500);

      // Lane head taken while the priority is withheld. A lone return on
      // input 4 leaves the event pointer of lane 0 of bank 5 there. Seven
      // inputs then demand port 40 in two waves, input 5 sends three returns
      // to port 41 and, six cycles after the first wave, a demand to port 40,
      // which lands in the last entry of its queue. The event taken after
      // the first FIRST_RUN first grants is the first return of input 5,
      // while its demand waits. A return forms no grant, and every grant
      // operation here finds requested units, so EMPTY_PICKS must not move.
      begin
        logic [31:0] empty_before;
        logic [31:0] empty_after;
        longint      grants_before [16];
        ahb_read(REG_EMPTY_PICKS, empty_before);
        for (int slot = 0; slot < 16; slot++)
          grants_before[slot] = grants_per_slot[LANE_HEAD_PORT][LANE_HEAD_SLOT + slot];
        send(4, event_word(KIND_LANDED, LANE_HEAD_PORT + 1, FILLER_SLOT, 0, 0, 1));
        wait_cycles(12);
        for (int wave = 0; wave < 3; wave++) begin
          for (int index = 0; index < 8; index++)
            if (index != 5 && wave < 2)
              send(index, demand_word(LANE_HEAD_PORT, LANE_HEAD_SLOT + 8 * wave + index, 1));
          send(5, event_word(KIND_LANDED, LANE_HEAD_PORT + 1, FILLER_SLOT, 0, 0, 1));
          tick();
        end
        wait_cycles(LANE_HEAD_DELAY - 3);
        send(5, demand_word(LANE_HEAD_PORT, LANE_HEAD_SLOT + 5, 1));
        tick();
        if (!inputs_empty())
          fail("withheld lane head: events not accepted in their cycles");
        wait_cycles(60);
        ahb_read(REG_EMPTY_PICKS, empty_after);
        if (empty_after != empty_before)
          fail($sformatf("withheld lane head: EMPTY_PICKS rose from %0d to %0d with only one-unit demands to idle port %0d and returns to port %0d",
                         empty_before, empty_after, LANE_HEAD_PORT, LANE_HEAD_PORT + 1));
        for (int slot = 0; slot < 16; slot++)
          if (slot % 8 != 5 || slot == 5)
            if (grants_per_slot[LANE_HEAD_PORT][LANE_HEAD_SLOT + slot] != grants_before[slot] + 1)
              fail($sformatf("withheld lane head: port %0d slot %0d got %0d grants for one unit", LANE_HEAD_PORT,
                             LANE_HEAD_SLOT + slot,
                             grants_per_slot[LANE_HEAD_PORT][LANE_HEAD_SLOT + slot] - grants_before[slot]));
        drain(500);
      end

      // One input streaming to each north bank
      for (int step = 0; step < 400; step++) begin
        send(0, event_word(KIND_LANDED, 63, FILLER_SLOT, 0, 0, 1));
        send(1, event_word(KIND_LANDED, 55, FILLER_SLOT + 1, 0, 0, 1));
      end
      start = cycle;
      wait_accepted();
      $display("FIGURE stream_events_per_kcycle %0d", 400 * 1000 / (cycle - start));
      drain(200);

      // One input streaming to one bank whose lanes are free: every event is
      // taken in the cycle after it arrives, so the four credits carry one
      // event per cycle
      begin
        longint span;
        for (int step = 0; step < ORDER_STREAM; step++)
          send(6, event_word(KIND_LANDED, 8 + 2 * (step % 4) + (step / 4) % 2, FILLER_SLOT + 3, 0, 0, 1));
        follow_inputs(2 * ORDER_STREAM);
        span = input_last[6] - input_first[6] + 1;
        note($sformatf("input 6 streamed %0d events to the four lanes of bank 1 in %0d cycles", ORDER_STREAM,
                       span));
        if (span != ORDER_STREAM)
          fail($sformatf("input 6: %0d events to a bank with free lanes took %0d cycles, expected one a cycle",
                         ORDER_STREAM, span));
      end

      // One input streaming to a lane of its own bank, on every bank. The
      // lane gives one cycle in 32 to the forced scrub.
      for (int index = 0; index < 8; index++)
        for (int step = 0; step < 400; step++)
          send(index, event_word(KIND_LANDED, 8 * index + 2 * (index % 4), FILLER_SLOT + 2, 0, 0, 1));
      follow_inputs(2000);
      for (int index = 0; index < 8; index++) begin
        longint span;
        span = input_last[index] - input_first[index] + 1;
        note($sformatf("input %0d streamed 400 events to bank %0d in %0d cycles", index, index, span));
        if (400 > span - span / 32 + 6 || 400 < span - (span + 31) / 32 - 6)
          fail($sformatf("input %0d: 400 events to one lane took %0d cycles, with a forced scrub in every 32",
                         index, span));
      end
      drain(200);

      // Every input offers demands to one lane at once, one bank after the
      // other. The round robin serves each input once in eight events.
      land_mode[WIDE_PORT] = 0;
      return_inputs = '0;
      for (int bank = 0; bank < 8; bank++) begin
        int port;
        port = 8 * bank + 2 * (bank % 4);
        for (int slot = 0; slot < 96; slot++)
          burst_grants[bank][slot] = grants_per_slot[port][slot];
        for (int index = 0; index < 8; index++)
          for (int count = 0; count < 12; count++)
            send(index, demand_word(port, 12 * index + count, 1));
        follow_inputs(1000);
        note($sformatf("bank %0d: longest wait of a loaded input %0d cycles", bank, input_gap));
        if (input_gap > 14)
          fail($sformatf("bank %0d: an input with events for a busy lane waited %0d cycles", bank, input_gap));
      end
      return_inputs = 8'hFF;
      drain(2000);
      for (int bank = 0; bank < 8; bank++)
        for (int slot = 0; slot < 96; slot++)
          if (grants_per_slot[8 * bank + 2 * (bank % 4)][slot] != burst_grants[bank][slot] + 1)
            fail($sformatf("port %0d slot %0d: %0d grants for one unit", 8 * bank + 2 * (bank % 4), slot,
                           grants_per_slot[8 * bank + 2 * (bank % 4)][slot] - burst_grants[bank][slot]));

      // Grant-lost events of 8,192 units to the 96 slots of port 30, each
      // holding the one unit granted above. The lane is as busy as in the
      // bursts, so every entry of every input's queue carries such events.
      // Each event must take back the slot's unit and ask for it again.
      for (int index = 0; index < 8; index++)
        for (int count = 0; count < 12; count++)
          send(index, event_word(KIND_LOST, WIDE_PORT, 12 * index + count, 0, 0, WIDE_UNITS));
      follow_inputs(1000);
      drain(1000);
      for (int slot = 0; slot < 96; slot++)
        if (grants_per_slot[WIDE_PORT][slot] != burst_grants[3][slot] + 2)
          fail($sformatf("port %0d slot %0d: %0d grants for one unit lost once by an event of %0d units",
                         WIDE_PORT, slot, grants_per_slot[WIDE_PORT][slot] - burst_grants[3][slot], WIDE_UNITS));
      land_mode[WIDE_PORT] = 1;
      return_all(WIDE_PORT);
      drain(1000);
      sweep_holding();
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: rotation
    // =======================================================================

    function bit slot_granted_everywhere(int slot);
      for (int port = 0; port < 64; port++)
        if (grants_per_slot[port][slot] == 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Demands wait behind a capacity of 0 until all of them are ready, so
    // the picks that follow have one order
    task open_pools(string what);
      longint start;
      wait_accepted();
      wait_cycles(20);
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      start = cycle;
      while (total_requested != 0 && cycle - start < 3000)
        tick();
      if (total_requested != 0)
        fail($sformatf("%s: %0d units still requested after %0d cycles", what, total_requested, cycle - start));
      wait_cycles(20);
      write_config(REG_POOL_CAPACITY, 0);
    endtask

    task test_rotation();
      longint start;
      cycle_limit = 9000;
      wait_ready();
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;
      rotation_check = 1'b1;
      write_config(REG_POOL_CAPACITY, 0);

      // Every slot of every port, from the pointers of the reset
      for (int slot = 0; slot < 128; slot++)
        for (int port = 0; port < 64; port++)
          send(port % 8, demand_word(port, slot, 1));
      wait_accepted();
      wait_cycles(20);
      write_config(REG_POOL_CAPACITY, 16'hFFFF);

      // A demand behind the slot pointer waits for its turn
      start = cycle;
      while (!slot_granted_everywhere(40) && cycle - start < 2000)
        tick();
      for (int port = 0; port < 64; port++)
        send(port % 8, demand_word(port, 8, 1));
      open_pools("every slot ready");

      // Small sets from the pointers left behind
      for (int round = 0; round < 6; round++) begin
        for (int port = 0; port < 64; port++) begin
          bit chosen [128];
          for (int slot = 0; slot < 128; slot++)
            chosen[slot] = 1'b0;
          for (int count = 0; count < 5; count++) begin
            int slot;
            slot = random_range(0, 127);
            if (!chosen[slot]) begin
              chosen[slot] = 1'b1;
              send(port % 8, demand_word(port, slot, 1));
            end
          end
        end
        open_pools($sformatf("round %0d of small sets", round));
      end
      rotation_check = 1'b0;

      // A lone ready slot in each pair of slots on every port: two units at
      // a credit size of 1 leave one unit after the first grant, which only
      // the pick can grant
      write_config(REG_CREDIT_SIZE, 1);
      write_config(REG_POOL_CAPACITY, 16'hFFFF);
      for (int pair = 0; pair < 64; pair++) begin
        for (int port = 0; port < 64; port++)
          send(port % 8, demand_word(port, 2 * pair + (pair + port / 2) % 2, 2));
        wait_requests_done(100, $sformatf("lone slots of pair %0d", pair));
      end
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Test: paths
    // =======================================================================

    // Four slots on every port, one for each path p of the lane. A round at
    // weights 1 with 2 on path p-1 ends there, and that weight steps down.
    // The next refill starts at path p with a weight of 9 set by an echo,
    // and the other weights step up toward 9 after it.
    function int paths_target(int port, int slot);
      return 4 * (port % 2) + slot - 64;
    endfunction

    task test_paths();
      cycle_limit = 6000;
      wait_ready();
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;
      write_config(REG_CREDIT_SIZE, 1);

      write_config(REG_WEIGHTS, 32'h2222_2222);
      for (int port = 0; port < 64; port++)
        for (int slot = 64; slot < 68; slot++)
          for (int path = 0; path < 8; path++)
            send(port % 8, event_word(KIND_ECHO, port, slot, path,
                                      (path == (paths_target(port, slot) + 7) % 8) ? 0 : 1, 0));
      wait_accepted();
      wait_cycles(40);

      write_config(REG_WEIGHTS, 32'h1111_1111);
      for (int port = 0; port < 64; port++)
        for (int slot = 64; slot < 68; slot++)
          send(port % 8, demand_word(port, slot, 9));
      wait_requests_done(1500, "rounds of nine grants");
      wait_cycles(40);

      write_config(REG_WEIGHTS, 32'h9999_9999);
      for (int port = 0; port < 64; port++)
        for (int slot = 64; slot < 68; slot++) begin
          send(port % 8, event_word(KIND_ECHO, port, slot, paths_target(port, slot), 0, 0));
          send(port % 8, demand_word(port, slot, (port % 2 == 0 && slot == 64) ? 32 : 10));
        end
      wait_requests_done(1500, "grants after the refill at weight 9");
      print_path_counts(57, 64, "port 57 slot 64");

      for (int port = 0; port < 64; port++) begin
        land_mode[port] = 1;
        return_all(port);
      end
      drain(1500);
      write_config(REG_WEIGHTS, RESET_WEIGHTS);
      write_config(REG_CREDIT_SIZE, RESET_CREDIT_SIZE);
      check_counters(1'b1);
    endtask

    // =======================================================================
    // Queue sweeps
    // =======================================================================

    // These checks depend on the queue entry that each event takes and on
    // the cycle in which a lane can first take it, so their events are
    // planned to the cycle. A trial's events on its own input have that
    // input's queue in the bank to themselves while they stay, and supporting
    // events on other inputs share a queue with at most two more, so that
    // no input waits for a credit that the plan does not expect.
    localparam int SWEEP_WINDOW = 6144;
    localparam int SWEEP_EVENTS = 16;
    localparam int ZERO_SLOT    = FILLER_SLOT - 1;

    bit          sweep_used [SWEEP_WINDOW][8];
    bit          sweep_held [SWEEP_WINDOW][8];
    logic [95:0] sweep_event [SWEEP_WINDOW][8];
    bit          sweep_lane [SWEEP_WINDOW][32];
    bit          sweep_merge_cycle [SWEEP_WINDOW][8];
    bit          sweep_own [SWEEP_WINDOW][8][8];
    byte         sweep_shared [SWEEP_WINDOW][8][8];
    int          sweep_end;
    longint      sweep_start;
    int          sweep_zeros;
    int          sweep_next_slot [64];

    // Trial being placed. A supporting event goes on any free input other than
    // the trial's own, and the supporting events of one group on different inputs.
    int          trial_count;
    int          trial_owner;
    int          trial_at [SWEEP_EVENTS];
    int          trial_input [SWEEP_EVENTS];
    int          trial_group [SWEEP_EVENTS];
    int          trial_chosen [SWEEP_EVENTS];
    logic [95:0] trial_word [SWEEP_EVENTS];
    int          trial_stay [SWEEP_EVENTS];
    int          trial_lanes;
    int          trial_lane [2];
    int          trial_lane_from [2];
    int          trial_lane_to [2];
    int          trial_holds;
    int          trial_hold_from [2];
    int          trial_hold_to [2];
    int          trial_merge_bank;
    int          trial_merge_at;

    function void sweep_clear();
      for (int at = 0; at < SWEEP_WINDOW; at++) begin
        for (int index = 0; index < 8; index++) begin
          sweep_used[at][index]        = 1'b0;
          sweep_held[at][index]        = 1'b0;
          sweep_merge_cycle[at][index] = 1'b0;
          for (int bank = 0; bank < 8; bank++) begin
            sweep_own[at][index][bank]    = 1'b0;
            sweep_shared[at][index][bank] = 0;
          end
        end
        for (int lane = 0; lane < 32; lane++)
          sweep_lane[at][lane] = 1'b0;
      end
      sweep_end   = 0;
      sweep_zeros = 0;
      for (int port = 0; port < 64; port++)
        sweep_next_slot[port] = 0;
    endfunction

    // A slot of the port with nothing requested and no grant yet in the sweep
    function int sweep_slot(int port);
      int slot;
      slot = sweep_next_slot[port];
      while (slot < ZERO_SLOT && grants_per_slot[port][slot] != 0)
        slot++;
      if (slot >= ZERO_SLOT) begin
        fail($sformatf("queue sweep: port %0d has no unused slot left", port));
        slot = ZERO_SLOT - 1;
      end
      sweep_next_slot[port] = slot + 1;
      return slot;
    endfunction

    function void trial_clear(int owner);
      trial_count      = 0;
      trial_owner      = owner;
      trial_lanes      = 0;
      trial_holds      = 0;
      trial_merge_bank = -1;
    endfunction

    function void trial_own(int at, logic [95:0] word, int stay);
      trial_add(at, trial_owner, -1, word, stay);
    endfunction

    function void trial_other(int at, int group, logic [95:0] word, int stay);
      trial_add(at, -1, group, word, stay);
    endfunction

    function void trial_add(int at, int input_index, int group, logic [95:0] word, int stay);
      if (trial_count >= SWEEP_EVENTS) begin
        fail("queue sweep: too many events in one trial");
        return;
      end
      trial_at[trial_count]    = at;
      trial_input[trial_count] = input_index;
      trial_group[trial_count] = group;
      trial_word[trial_count]  = word;
      trial_stay[trial_count]  = stay;
      trial_count++;
    endfunction

    function void trial_reserve(int lane, int from, int to);
      trial_lane[trial_lanes]      = lane;
      trial_lane_from[trial_lanes] = from;
      trial_lane_to[trial_lanes]   = to;
      trial_lanes++;
    endfunction

    // The trial's own input sends nothing while it waits for a credit
    function void trial_hold(int from, int to);
      trial_hold_from[trial_holds] = from;
      trial_hold_to[trial_holds]   = to;
      trial_holds++;
    endfunction

    function bit input_fits(int at, int index, int bank, int stay, bit own);
      if (at < 0 || at + stay >= SWEEP_WINDOW || sweep_used[at][index] || sweep_held[at][index])
        return 1'b0;
      for (int step = at; step <= at + stay; step++)
        if (sweep_own[step][index][bank] || sweep_shared[step][index][bank] > (own ? 0 : 2))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit trial_fits(int base);
      for (int item = 0; item < trial_lanes; item++)
        for (int at = base + trial_lane_from[item]; at <= base + trial_lane_to[item]; at++)
          if (sweep_lane[at][trial_lane[item]])
            return 1'b0;
      if (trial_merge_bank >= 0 && sweep_merge_cycle[base + trial_merge_at][trial_merge_bank])
        return 1'b0;
      for (int item = 0; item < trial_holds; item++)
        for (int at = base + trial_hold_from[item]; at <= base + trial_hold_to[item]; at++)
          if (sweep_used[at][trial_owner])
            return 1'b0;
      for (int item = 0; item < trial_count; item++) begin
        trial_chosen[item] = -1;
        if (trial_input[item] >= 0) begin
          if (!input_fits(base + trial_at[item], trial_input[item], int'(trial_word[item][7:5]), trial_stay[item],
                          1'b1))
            return 1'b0;
          trial_chosen[item] = trial_input[item];
        end
      end
      for (int item = 0; item < trial_count; item++) begin
        int at;
        int bank;
        if (trial_input[item] >= 0)
          continue;
        at   = base + trial_at[item];
        bank = int'(trial_word[item][7:5]);
        for (int step = 0; step < 8 && trial_chosen[item] < 0; step++) begin
          int index;
          bit free;
          index = (at + item + step) % 8;
          free  = index != trial_owner;
          for (int other = 0; other < trial_count && free; other++)
            if (other != item && trial_chosen[other] == index &&
                (trial_at[other] == trial_at[item] || (trial_group[item] >= 0 && trial_group[other] == trial_group[item])))
              free = 1'b0;
          if (free && input_fits(at, index, bank, trial_stay[item], 1'b0))
            trial_chosen[item] = index;
        end
        if (trial_chosen[item] < 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Places the trial at the first cycle from the earliest where it fits
    function int trial_place(int earliest);
      int base;
      base = earliest;
      while (!trial_fits(base)) begin
        base++;
        if (base >= SWEEP_WINDOW - 64) begin
          fail("queue sweep: plan longer than its window");
          return -1;
        end
      end
      for (int item = 0; item < trial_count; item++) begin
        int at;
        int index;
        int bank;
        at    = base + trial_at[item];
        index = trial_chosen[item];
        bank  = int'(trial_word[item][7:5]);
        sweep_used[at][index]  = 1'b1;
        sweep_event[at][index] = trial_word[item];
        for (int step = at; step <= at + trial_stay[item]; step++)
          if (trial_input[item] >= 0)
            sweep_own[step][index][bank] = 1'b1;
          else
            sweep_shared[step][index][bank]++;
        sweep_end = max_int(sweep_end, at + trial_stay[item]);
        if (trial_word[item][1:0] == KIND_DEMAND[1:0] && trial_word[item][35:20] == '0)
          sweep_zeros++;
      end
      for (int item = 0; item < trial_holds; item++)
        for (int at = base + trial_hold_from[item]; at <= base + trial_hold_to[item]; at++)
          sweep_held[at][trial_owner] = 1'b1;
      for (int item = 0; item < trial_lanes; item++)
        for (int at = base + trial_lane_from[item]; at <= base + trial_lane_to[item]; at++)
          sweep_lane[at][trial_lane[item]] = 1'b1;
      if (trial_merge_bank >= 0)
        sweep_merge_cycle[base + trial_merge_at][trial_merge_bank] = 1'b1;
      return base;
    endfunction

    // Sends every planned event in its cycle and checks that it was
    // accepted there
    task sweep_run(string what);
      int late;
      late       = 0;
      sweep_start = cycle;
      for (int at = 0; at <= sweep_end; at++) begin
        for (int index = 0; index < 8; index++)
          if (sweep_used[at][index])
            send(index, sweep_event[at][index]);
        tick();
        for (int index = 0; index < 8; index++)
          if (sweep_used[at][index] && input_queue[index].size() != 0) begin
            late++;
            if (late <= 4)
              fail($sformatf("%s: event on input %0d planned for cycle %0d not accepted in it", what, index,
                             sweep_start + at));
          end
      end
      wait_accepted();
      if (late > 4)
        fail($sformatf("%s: %0d events accepted after their planned cycle", what, late));
    endtask

    function logic [95:0] landed_word(int port);
      return event_word(KIND_LANDED, port, FILLER_SLOT, 0, 0, 1);
    endfunction

    // -----------------------------------------------------------------------
    // Holding entries at every bank, input and queue entry
    // -----------------------------------------------------------------------

    // A demand D of input X to an idle port P waits behind returns R of X to
    // P. They are holding entries and go by rule 1 one a cycle, so D's first
    // grant comes 7 cycles plus one for each R after its acceptance.
    // Demands of zero units to the lane's other port Q keep rule 1 busy
    // until D arrives, so that no R leaves by rule 4 before. A return of X to
    // Q, taken by rule 4, leaves the event pointer at X, and four other
    // inputs send returns to Q as D arrives, so an R that is not taken as a
    // holding entry waits behind those four.
    //
    // Pattern  Input X, from the base cycle c             Entries
    // 0        R c, D c+1                                 R e0, D e1
    // 1        R c, c+1, D c+2                            R e0 e1, D e2
    // 2        R c to c+2, D c+3                          R e0 e1 e2, D e3
    // 3        S c-1 (another lane), R c to c+2, D c+3    R e1 e0 e2, D e3
    // 4        R c to c+3, D c+6, first R by rule 4       R e1 e2 e3, D e0
    localparam int HOLD_SWEEP_PATTERNS = 5;
    localparam int HOLD_SWEEP_FEEDERS  = 4;
    localparam int HOLD_SWEEP_TRIALS   = 8 * 8 * HOLD_SWEEP_PATTERNS;

    int     hold_trial_bank [HOLD_SWEEP_TRIALS];
    int     hold_trial_lane [HOLD_SWEEP_TRIALS];
    int     hold_trial_input [HOLD_SWEEP_TRIALS];
    int     hold_trial_pattern [HOLD_SWEEP_TRIALS];
    int     hold_trial_port [HOLD_SWEEP_TRIALS];
    int     hold_trial_slot [HOLD_SWEEP_TRIALS];
    int     hold_trial_returns [HOLD_SWEEP_TRIALS];
    int     hold_trial_base [HOLD_SWEEP_TRIALS];

    int     hold_lane_free [32];

    function void hold_trial(int number, int bank, int lane, int input_index, int pattern, int parity);
      int port;
      int other;
      int spacer_lane;
      int returns;
      int sent;
      int demand_at;
      int take;
      int from;
      int zeros;
      int zero_at [5];
      port        = 8 * bank + 2 * lane + parity;
      other       = port ^ 1;
      spacer_lane = lane ^ 2;
      returns     = (pattern <= 2) ? pattern + 1 : 3;
      sent        = (pattern == 4) ? 4 : returns;
      case (pattern)
        0:       begin demand_at = 1; take = 4;  zeros = 1; zero_at = '{0, 0, 0, 0, 0}; end
        1:       begin demand_at = 2; take = 6;  zeros = 2; zero_at = '{0, 1, 0, 0, 0}; end
        4:       begin demand_at = 6; take = 11; zeros = 5; zero_at = '{0, 1, 3, 4, 5}; end
        default: begin demand_at = 3; take = 8;  zeros = 3; zero_at = '{0, 1, 2, 0, 0}; end
      endcase
      from = (pattern == 3) ? -5 : (pattern == 4) ? 0 : -4;
      hold_trial_bank[number]    = bank;
      hold_trial_lane[number]    = lane;
      hold_trial_input[number]   = input_index;
      hold_trial_pattern[number] = pattern;
      hold_trial_port[number]    = port;
      hold_trial_slot[number]    = sweep_slot(port);
      hold_trial_returns[number] = returns;

      trial_clear(input_index);
      if (pattern != 4)
        trial_own(from, landed_word(other), 3);
      if (pattern == 3) begin
        trial_own(-1, landed_word(8 * bank + 2 * spacer_lane), 3);
        trial_reserve(4 * bank + spacer_lane, -1, 2);
      end
      for (int step = 0; step < sent; step++)
        trial_own(step, landed_word(port), take + 2 - step);
      trial_own(demand_at, demand_word(port, hold_trial_slot[number], 1), take + 2 - demand_at);
      for (int item = 0; item < zeros; item++)
        trial_other(zero_at[item], -1, demand_word(other, ZERO_SLOT, 0), 4);
      for (int feeder = 0; feeder < HOLD_SWEEP_FEEDERS; feeder++)
        trial_other(demand_at, 0, landed_word(other), take + HOLD_SWEEP_FEEDERS + 4 - demand_at);
      trial_reserve(4 * bank + lane, from, take + HOLD_SWEEP_FEEDERS + 2);

      // The input waits for a credit after its fourth entry in the bank
      if (pattern == 4) begin
        trial_hold(4, 5);
        trial_hold(demand_at + 1, demand_at + 3);
      end else if (pattern >= 2) begin
        trial_hold(demand_at + 1, demand_at + 3);
      end

      // The merge sends the demand's first grant three cycles after its take
      trial_merge_bank = bank;
      trial_merge_at   = take + 3;

      hold_trial_base[number] = trial_place(max_int(8, hold_lane_free[4 * bank + lane] - from));
      hold_lane_free[4 * bank + lane] = hold_trial_base[number] + take + HOLD_SWEEP_FEEDERS + 3;
    endfunction

    task sweep_holding();
      logic [31:0] empty_before;
      logic [31:0] empty_after;
      int          worst [HOLD_SWEEP_PATTERNS];
      int          number;
      int          zeros;
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;
      ahb_read(REG_EMPTY_PICKS, empty_before);

      // Every input in every pattern at every bank, lanes and ports varied
      sweep_clear();
      for (int lane = 0; lane < 32; lane++)
        hold_lane_free[lane] = 0;
      number = 0;
      for (int step = 0; step < 8 * HOLD_SWEEP_PATTERNS; step++)
        for (int bank = 0; bank < 8; bank++) begin
          int input_index;
          int pattern;
          input_index = (bank + step) % 8;
          pattern     = (step / 8 + bank) % HOLD_SWEEP_PATTERNS;
          hold_trial(number, bank, (input_index + pattern + bank) % 4, input_index, pattern,
                     (input_index + step / 8) % 2);
          number++;
        end
      zeros = sweep_zeros;
      note($sformatf("holding sweep: %0d trials planned over %0d cycles", number, sweep_end + 1));
      sweep_run("holding sweep");
      wait_grants_quiet(30);

      for (int pattern = 0; pattern < HOLD_SWEEP_PATTERNS; pattern++)
        worst[pattern] = 0;
      for (int trial = 0; trial < number; trial++) begin
        int latency;
        int bound;
        latency = latency_last[hold_trial_port[trial]][hold_trial_slot[trial]];
        bound   = LATENCY_LONE + hold_trial_returns[trial];
        worst[hold_trial_pattern[trial]] = max_int(worst[hold_trial_pattern[trial]], latency);
        if (latency < 0)
          fail($sformatf("holding sweep: demand to idle port %0d slot %0d (input %0d, bank %0d lane %0d, pattern %0d at cycle %0d) got no first grant",
                         hold_trial_port[trial], hold_trial_slot[trial], hold_trial_input[trial],
                         hold_trial_bank[trial], hold_trial_lane[trial], hold_trial_pattern[trial],
                         sweep_start + hold_trial_base[trial]));
        else if (latency > bound)
          fail($sformatf("holding sweep: demand to idle port %0d behind %0d returns of input %0d (bank %0d lane %0d, pattern %0d at cycle %0d) got its first grant after %0d cycles, expected at most %0d",
                         hold_trial_port[trial], hold_trial_returns[trial], hold_trial_input[trial],
                         hold_trial_bank[trial], hold_trial_lane[trial], hold_trial_pattern[trial],
                         sweep_start + hold_trial_base[trial], latency, bound));
      end
      note($sformatf("holding sweep: worst first grant by pattern %0d, %0d, %0d, %0d and %0d cycles, bounds 8, 9, 10, 10 and 10",
                     worst[0], worst[1], worst[2], worst[3], worst[4]));

      // Only the demands of zero units find nothing requested
      ahb_read(REG_EMPTY_PICKS, empty_after);
      if (empty_after - empty_before != zeros)
        fail($sformatf("holding sweep: EMPTY_PICKS rose by %0d, expected %0d for the demands of zero units",
                       empty_after - empty_before, zeros));
    endtask

    // -----------------------------------------------------------------------
    // The older of an input's two candidates in a lane goes first
    // -----------------------------------------------------------------------

    // Input X sends a first-grant demand A to one port of a lane and, one to
    // three cycles later, a demand B to the other port. Demands of zero units
    // to B's port from other inputs, accepted with A and ahead of X in the
    // lane's first-grant round robin, keep rule 1 busy until B has waited
    // three cycles, so that A and B meet as candidates of one input with
    // equal waits, and A must be granted first. Before X's first trial on a
    // lane, a demand of zero units from X moves the round robin to X, and
    // every trial leaves it there.
    //
    // Variant  Input X, from the base cycle c             Entries
    // 0        S c-1 (another lane), A c, B c+1           A e1, B e0
    // 1        A c, B c+1                                 A e0, B e1
    // 2        A c, return to A's port c+1, B c+2         A e0, B e2
    // 3        A c, returns to A's port c+1, c+2, B c+3   A e0, B e3
    //
    // Each variant runs with B on the lane's even port and on its odd port.
    localparam int OLDER_SWEEP_VARIANTS = 8;
    localparam int OLDER_SWEEP_TRIALS   = 32 * 8 * OLDER_SWEEP_VARIANTS;

    int older_trial_lane [OLDER_SWEEP_TRIALS];
    int older_trial_input [OLDER_SWEEP_TRIALS];
    int older_trial_variant [OLDER_SWEEP_TRIALS];
    int older_trial_first_port [OLDER_SWEEP_TRIALS];
    int older_trial_first_slot [OLDER_SWEEP_TRIALS];
    int older_trial_second_port [OLDER_SWEEP_TRIALS];
    int older_trial_second_slot [OLDER_SWEEP_TRIALS];
    int older_trial_second_at [OLDER_SWEEP_TRIALS];
    int older_trial_base [OLDER_SWEEP_TRIALS];
    int older_lane_free [32];

    function void older_trial(int number, int lane, int input_index, int variant, bit pointer);
      int bank;
      int spacers;
      int first_port;
      int second_port;
      int from;
      int done;
      bank        = lane / 4;
      spacers     = (variant % 4 >= 2) ? variant % 4 - 1 : 0;
      first_port  = 2 * lane + ((variant < 4) ? 1 : 0);
      second_port = first_port ^ 1;
      done        = 2 * spacers + 8;
      older_trial_lane[number]        = lane;
      older_trial_input[number]       = input_index;
      older_trial_variant[number]     = variant;
      older_trial_first_port[number]  = first_port;
      older_trial_first_slot[number]  = sweep_slot(first_port);
      older_trial_second_port[number] = second_port;
      older_trial_second_slot[number] = sweep_slot(second_port);
      older_trial_second_at[number]   = spacers + 1;

      trial_clear(input_index);
      from = 0;
      if (pointer) begin
        from = -4;
        trial_own(-4, demand_word(second_port, ZERO_SLOT, 0), 3);
      end
      if (variant % 4 == 0) begin
        int spacer_lane;
        spacer_lane = (lane % 4) ^ 2;
        from        = min_int(from, -1);
        trial_own(-1, landed_word(8 * bank + 2 * spacer_lane), 3);
        trial_reserve(4 * bank + spacer_lane, -1, 2);
      end
      trial_own(0, demand_word(first_port, older_trial_first_slot[number], 1), done);
      for (int step = 1; step <= spacers; step++)
        trial_own(step, landed_word(first_port), done - step);
      trial_own(spacers + 1, demand_word(second_port, older_trial_second_slot[number], 1), done - spacers - 1);
      for (int other = 1; other <= spacers + 3; other++)
        trial_other(0, -1, demand_word(second_port, ZERO_SLOT, 0), spacers + 7);
      trial_reserve(lane, from, done);
      if (spacers == 2)
        trial_hold(4, 8);

      older_trial_base[number] = trial_place(max_int(8, older_lane_free[lane] - from));
      older_lane_free[lane]    = older_trial_base[number] + done + 1;
    endfunction

    task sweep_older_first();
      logic [31:0] empty_before;
      logic [31:0] empty_after;
      int          number;
      int          zeros;
      int          checked;
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;
      ahb_read(REG_EMPTY_PICKS, empty_before);

      // Every lane of every bank, every input and every variant
      sweep_clear();
      for (int lane = 0; lane < 32; lane++)
        older_lane_free[lane] = 0;
      number = 0;
      for (int step = 0; step < 8 * OLDER_SWEEP_VARIANTS; step++)
        for (int lane = 0; lane < 32; lane++) begin
          int input_index;
          input_index = (lane + step / OLDER_SWEEP_VARIANTS) % 8;
          older_trial(number, lane, input_index, step % OLDER_SWEEP_VARIANTS, step % OLDER_SWEEP_VARIANTS == 0);
          number++;
        end
      zeros = sweep_zeros;
      note($sformatf("older-first sweep: %0d trials planned over %0d cycles", number, sweep_end + 1));
      sweep_run("older-first sweep");
      wait_grants_quiet(30);

      checked = 0;
      for (int trial = 0; trial < number; trial++) begin
        int first_port;
        int first_slot;
        int second_port;
        int second_slot;
        first_port  = older_trial_first_port[trial];
        first_slot  = older_trial_first_slot[trial];
        second_port = older_trial_second_port[trial];
        second_slot = older_trial_second_slot[trial];
        if (grants_per_slot[first_port][first_slot] != 1 || grants_per_slot[second_port][second_slot] != 1)
          fail($sformatf("older-first sweep: input %0d, bank %0d lane %0d variant %0d at cycle %0d: %0d and %0d grants for one-unit demands to port %0d slot %0d and port %0d slot %0d",
                         older_trial_input[trial], older_trial_lane[trial] / 4, older_trial_lane[trial] % 4,
                         older_trial_variant[trial], sweep_start + older_trial_base[trial],
                         grants_per_slot[first_port][first_slot], grants_per_slot[second_port][second_slot],
                         first_port, first_slot, second_port, second_slot));
        else if (grant_edge[second_port][second_slot] < grant_edge[first_port][first_slot])
          fail($sformatf("older-first sweep: input %0d, bank %0d lane %0d variant %0d: demand to port %0d accepted at cycle %0d granted at cycle %0d, before the older one to port %0d at cycle %0d",
                         older_trial_input[trial], older_trial_lane[trial] / 4, older_trial_lane[trial] % 4,
                         older_trial_variant[trial], second_port,
                         sweep_start + older_trial_base[trial] + older_trial_second_at[trial],
                         grant_edge[second_port][second_slot], first_port, grant_edge[first_port][first_slot]));
        else
          checked++;
      end
      note($sformatf("older-first sweep: %0d of %0d pairs granted older first", checked, number));

      ahb_read(REG_EMPTY_PICKS, empty_after);
      if (empty_after - empty_before != zeros)
        fail($sformatf("older-first sweep: EMPTY_PICKS rose by %0d, expected %0d for the demands of zero units",
                       empty_after - empty_before, zeros));
    endtask

    // -----------------------------------------------------------------------
    // First grants leave the merge oldest first, at every bank
    // -----------------------------------------------------------------------

    // Every output is held while six first grants of lane F of its bank fill
    // the top's first-grant queue and skid buffer, which leaves the merge's
    // round robin at lane F. A demand to lane M and, four cycles later, one
    // to lane L = F+1 then wait at the merge. The older must leave first,
    // although the round robin alone would send lane L first. In twelve
    // rounds every bank meets every ordered pair of lanes L and M.
    localparam int MERGE_SWEEP_FILL    = 6;
    localparam int MERGE_SWEEP_OLDER   = 8;
    localparam int MERGE_SWEEP_YOUNGER = 12;
    localparam int MERGE_SWEEP_HOLD    = 18;
    localparam int MERGE_SWEEP_ROUND   = 32;

    task sweep_merge_order();
      int checked;
      for (int port = 0; port < 64; port++)
        land_mode[port] = 0;
      sweep_clear();
      checked = 0;
      for (int round = 0; round < 12; round++) begin
        int     fill_lane [8];
        int     older_lane [8];
        int     younger_lane [8];
        int     older_port [8];
        int     older_slot [8];
        int     younger_port [8];
        int     younger_slot [8];
        longint start;
        start = cycle;
        for (int bank = 0; bank < 8; bank++) begin
          int pair;
          pair                   = (round + bank) % 12;
          younger_lane[bank]     = pair / 3;
          older_lane[bank]       = (younger_lane[bank] + 1 + pair % 3) % 4;
          fill_lane[bank]        = (younger_lane[bank] + 3) % 4;
          older_port[bank]       = 8 * bank + 2 * older_lane[bank] + round % 2;
          older_slot[bank]       = sweep_slot(older_port[bank]);
          younger_port[bank]     = 8 * bank + 2 * younger_lane[bank] + (round / 2) % 2;
          younger_slot[bank]     = sweep_slot(younger_port[bank]);
          ready_hold_until[bank] = start + MERGE_SWEEP_HOLD;
        end
        for (int step = 0; step <= MERGE_SWEEP_YOUNGER; step++) begin
          for (int index = 0; index < 8; index++) begin
            if (step < MERGE_SWEEP_FILL) begin
              int bank;
              int port;
              bank = (index - step + 8) % 8;
              port = 8 * bank + 2 * fill_lane[bank] + step % 2;
              send(index, demand_word(port, sweep_slot(port), 1));
            end else if (step == MERGE_SWEEP_OLDER) begin
              send(index, demand_word(older_port[(index + 2) % 8], older_slot[(index + 2) % 8], 1));
            end else if (step == MERGE_SWEEP_YOUNGER) begin
              send(index, demand_word(younger_port[(index + 1) % 8], younger_slot[(index + 1) % 8], 1));
            end
          end
          tick();
          if (!inputs_empty())
            fail($sformatf("merge sweep, round %0d: events of cycle %0d not accepted in it", round, cycle - 1));
        end
        while (cycle < start + MERGE_SWEEP_ROUND)
          tick();
        for (int bank = 0; bank < 8; bank++) begin
          if (grants_per_slot[older_port[bank]][older_slot[bank]] != 1 ||
              grants_per_slot[younger_port[bank]][younger_slot[bank]] != 1)
            fail($sformatf("merge sweep, round %0d: %0d and %0d first grants for one-unit demands to ports %0d and %0d, expected one each",
                           round, grants_per_slot[older_port[bank]][older_slot[bank]],
                           grants_per_slot[younger_port[bank]][younger_slot[bank]], older_port[bank],
                           younger_port[bank]));
          else if (grant_edge[younger_port[bank]][younger_slot[bank]] <
                   grant_edge[older_port[bank]][older_slot[bank]])
            fail($sformatf("merge sweep, round %0d: first grant of lane %0d (port %0d, accepted at cycle %0d) left output %0d at cycle %0d, before that of lane %0d (port %0d, accepted %0d cycles earlier) at cycle %0d",
                           round, younger_lane[bank], younger_port[bank], start + MERGE_SWEEP_YOUNGER, bank,
                           grant_edge[younger_port[bank]][younger_slot[bank]], older_lane[bank], older_port[bank],
                           MERGE_SWEEP_YOUNGER - MERGE_SWEEP_OLDER, grant_edge[older_port[bank]][older_slot[bank]]));
          else
            checked++;
        end
      end
      note($sformatf("merge sweep: %0d of 96 pairs left their output oldest first", checked));
    endtask

    // =======================================================================
    // Main
    // =======================================================================

    task run();
      init_bench();
      period_ns = 0.952;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.952;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      for (int index = 0; index < 8; index++)
        void'(random_word());
      $display("NOTE: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

      // rst_n is low from time 0, so the first edge is F
      @(posedge bus.clk);
      #(period_ns / 8.0);
      wait_cycles(RESET_LENGTH - 1);
      release_reset();

      case (test_name)
        "workload":     test_workload();
        // The sign-off command allows twelve runs, so the latency run also
        // runs the bursts
        "latency":      begin
          test_latency();
          test_burst();
        end
        "burst":        test_burst();
        "credit":       test_credit();
        "scrub":        test_scrub();
        "backpressure": test_backpressure();
        "echo":         test_echo();
        "reset":        test_reset();
        "ahb":          test_ahb();
        "starve":       test_starve();
        "order":        test_order();
        "rotation":     test_rotation();
        "paths":        test_paths();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
