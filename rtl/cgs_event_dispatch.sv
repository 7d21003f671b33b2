// ============================================================================
// cgs_event_dispatch.sv  Choice among the queue entries of a lane
// ============================================================================

// An entry is eligible when no older entry of its queue addresses its port,
// and the lane head of an input is its oldest entry addressed to the lane.
// An eligible entry is a first-grant demand when it carries the first-grant
// class, which its queue fixed as it entered, its port's pool has room, and
// the lane has a free first-grant entry. First-grant demands are chosen by a
// round robin of their own, the oldest of an input first, ahead of the lane
// heads unless the lane withholds the priority. The round robin over the
// lane heads moves only when it is taken, so the priority does not change
// the order in which the other events are served.

module cgs_event_dispatch
  import cgs_pkg::*;
#(
  parameter  int FIRST_PORT  = 0,
  parameter  int PORTS       = 2,
  parameter  int ENTRIES     = 4,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic [INPUTS-1:0][ENTRIES-1:0]              entry_valid,
  input  bank_event_t [INPUTS-1:0][ENTRIES-1:0]       entries,
  input  logic [INPUTS-1:0][ENTRIES-1:0]              entry_first,
  input  logic [INPUTS-1:0][ENTRIES-1:0]              entry_blocked,
  input  logic [INPUTS-1:0][ENTRIES-1:0][ENTRIES-1:0] entry_older,
  input  logic [PORTS-1:0]                            port_room,
  input  logic                                        first_free,
  input  logic                                        withhold,
  input  logic                                        take,
  output logic                                        request,
  output logic                                        second_request,
  output logic                                        first_request,
  output bank_event_t                                 selected,
  output logic                                        selected_first,
  output logic [INPUTS-1:0][ENTRIES-1:0]              pop
);

  localparam int INPUT_BITS = $clog2(INPUTS);

  typedef struct packed {
    logic [6:0] slot;
    logic [2:0] port;
  } address_t;

  logic [INPUTS-1:0][ENTRIES-1:0] addressed;
  logic [INPUTS-1:0][ENTRIES-1:0] eligible;
  logic [INPUTS-1:0][ENTRIES-1:0] first_demand;
  logic [INPUTS-1:0][ENTRIES-1:0] lane_head;
  logic [INPUTS-1:0][ENTRIES-1:0] first_oldest;
  logic [INPUTS-1:0]              head_found;
  logic [INPUTS-1:0]              first_found_at;
  logic [INPUTS-1:0][ENTRIES-1:0] event_select;
  logic [INPUTS-1:0][ENTRIES-1:0] first_select;
  logic [INPUTS-1:0][ENTRIES-1:0] select;
  logic [INPUT_BITS-1:0]          event_pointer;
  logic [INPUT_BITS-1:0]          first_pointer;
  logic [INPUT_BITS-1:0]          event_chosen;
  logic [INPUT_BITS-1:0]          first_chosen;
  logic                           first_found;
  logic [INPUTS*ENTRIES-1:0]      eligible_any;
  logic [INPUTS*ENTRIES-1:0]      eligible_two;
  bank_event_t                    chosen_event;
  address_t                       event_address;
  address_t                       first_address;

  // Entries addressed to this lane, those with no older entry to their port,
  // and those that are first-grant demands
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [2:0]             local_port;
        logic [INDEX_WIDTH-1:0] index;
        local_port         = 3'(entries[i][e].port - 3'(FIRST_PORT));
        index              = INDEX_WIDTH'(local_port);
        addressed[i][e]    = entry_valid[i][e] && (local_port < 3'(PORTS));
        eligible[i][e]     = addressed[i][e] && !entry_blocked[i][e];
        first_demand[i][e] = eligible[i][e] && entry_first[i][e] && port_room[index];
      end
    end
  end

  // Oldest of each input: its lane head, and its oldest first-grant demand
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        lane_head[i][e]    = addressed[i][e] && !(|(addressed[i] & entry_older[i][e]));
        first_oldest[i][e] = first_demand[i][e] && !(|(first_demand[i] & entry_older[i][e]));
      end
      head_found[i]     = |addressed[i];
      first_found_at[i] = |first_demand[i];
    end
  end

  cgs_find_next #(.WIDTH(INPUTS)) u_event_next (
    .request (head_found),
    .pointer (event_pointer),
    .found   (request),
    .index   (event_chosen)
  );

  cgs_find_next #(.WIDTH(INPUTS)) u_first_next (
    .request (first_found_at),
    .pointer (first_pointer),
    .found   (first_found),
    .index   (first_chosen)
  );

  // At least two eligible entries addressed to the lane, by a tree whose
  // nodes note one and two entries in their half
  always_comb begin
    eligible_any = eligible;
    eligible_two = '0;
    for (int width = INPUTS * ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        eligible_two[n] = eligible_two[2*n] || eligible_two[2*n+1]
                       || (eligible_any[2*n] && eligible_any[2*n+1]);
        eligible_any[n] = eligible_any[2*n] || eligible_any[2*n+1];
      end
    end
  end

  assign second_request = eligible_two[0];
  assign first_request  = first_found && first_free && !withhold;

  // Entry of each choice, one-hot over all entries
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      event_select[i] = (event_chosen == INPUT_BITS'(i)) ? lane_head[i] : '0;
      first_select[i] = (first_chosen == INPUT_BITS'(i)) ? first_oldest[i] : '0;
    end
  end

  assign select = first_request ? first_select : event_select;

  // The slot address to the RAMs is selected from both choices, so that the
  // late first-grant request drives one multiplexer instead of every select
  always_comb begin
    chosen_event  = '0;
    event_address = '0;
    first_address = '0;
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        address_t address;
        address.slot  = entries[i][e].slot;
        address.port  = entries[i][e].port;
        chosen_event  = chosen_event | ({BANK_EVENT_WIDTH{select[i][e]}} & entries[i][e]);
        event_address = event_address | ({$bits(address_t){event_select[i][e]}} & address);
        first_address = first_address | ({$bits(address_t){first_select[i][e]}} & address);
      end
    end
  end

  always_comb begin
    selected = chosen_event;
    if (first_request) begin
      selected.slot = first_address.slot;
      selected.port = first_address.port;
    end else begin
      selected.slot = event_address.slot;
      selected.port = event_address.port;
    end
  end

  assign selected_first = first_request || (first_free && |(event_select & first_demand));
  assign pop            = take ? select : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pointer <= '0;
      first_pointer <= '0;
    end else if (take) begin
      if (first_request) begin
        first_pointer <= first_chosen;
      end else begin
        event_pointer <= event_chosen;
      end
    end
  end

endmodule
