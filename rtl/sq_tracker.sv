module sq_tracker #(
  parameter int ENTRIES = 64,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clock,
  input  logic                   reset,

  input  logic                   request_valid,
  input  logic                   request_woken,
  input  logic [INDEX_WIDTH-1:0] request_entry,
  input  logic [8:0]             request_slot,
  input  logic [7:0]             request_requester,
  input  logic [11:0]            request_tag,
  input  logic                   request_blocked,
  output logic                   request_granted,
  output logic                   request_room,

  input  logic [8:0]             write_slot,
  input  logic [7:0]             write_requester,
  output logic                   write_owned,
  output logic                   write_owner_match,
  output logic [7:0]             write_owner,
  output logic [INDEX_WIDTH-1:0] write_entry,

  input  logic                   release_valid,
  input  logic [INDEX_WIDTH-1:0] release_entry,

  output logic [8:0]             poll_slot,
  input  logic                   poll_slot_open,
  input  logic                   poll_slot_idle,
  output logic                   poll_claimed,

  output logic                   reentry_valid,
  output logic [INDEX_WIDTH-1:0] reentry_entry,
  output logic [8:0]             reentry_slot,
  output logic [7:0]             reentry_requester,
  output logic [11:0]            reentry_tag,
  input  logic                   reentry_taken,
  input  logic                   reentry_held,

  output logic                   full,
  output logic                   busy
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OWNED = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] WOKEN = 2'd3;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < ENTRIES; step = step * 2)
      below = below | (below << step);
    return vector & ~below;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (onehot[i])
        index = index | INDEX_WIDTH'(i);
    return index;
  endfunction

  logic [1:0]  entry_state [ENTRIES];
  logic [8:0]  entry_slot [ENTRIES];
  logic [7:0]  entry_requester [ENTRIES];
  logic [11:0] entry_tag [ENTRIES];
  logic        entry_first [ENTRIES];
  logic        entry_followed [ENTRIES];
  logic [INDEX_WIDTH-1:0] entry_follower [ENTRIES];
  logic [COUNT_WIDTH-1:0] free_count;
  logic [INDEX_WIDTH-1:0] poll_pointer;

  // request match
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] hold_vector;
  logic [ENTRIES-1:0] own_vector;
  logic [ENTRIES-1:0] same_vector;
  logic [ENTRIES-1:0] allocate_vector;
  logic [INDEX_WIDTH-1:0] allocate_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_vector[i] = entry_state[i] == FREE;
      hold_vector[i] = entry_state[i] != FREE && entry_slot[i] == request_slot;
      own_vector[i] = entry_state[i] == OWNED && entry_slot[i] == request_slot;
      same_vector[i] = own_vector[i] && entry_requester[i] == request_requester;
    end
  end

  assign allocate_vector = lowest(free_vector);
  assign allocate_entry = encode(allocate_vector);

  logic repeat_grant;
  logic new_owned;
  logic new_waiting;
  logic woken_owned;
  logic woken_waiting;
  logic woken_free;

  assign repeat_grant = request_valid && |same_vector;
  assign new_owned = request_valid && !request_woken && !(|same_vector) && !request_blocked && !(|hold_vector);
  assign new_waiting = request_valid && !request_woken && !(|same_vector) && (request_blocked || |hold_vector);
  assign woken_owned = request_valid && request_woken && !(|same_vector) && !request_blocked && !(|own_vector);
  assign woken_waiting = request_valid && request_woken && !(|same_vector) && (request_blocked || |own_vector);
  assign woken_free = request_valid && request_woken && |same_vector;

  assign request_granted = repeat_grant || new_owned || woken_owned;

  // write match
  logic [ENTRIES-1:0] write_vector;

  always_comb begin
    write_owner = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_vector[i] = entry_state[i] == OWNED && entry_slot[i] == write_slot;
      if (write_vector[i])
        write_owner = write_owner | entry_requester[i];
    end
  end

  assign write_owned = |write_vector;
  assign write_entry = encode(write_vector);
  assign write_owner_match = write_owned && write_owner == write_requester;

  // waiting poll
  // The polled entry is read one cycle ahead. An entry that was allocated in that cycle is
  // left for the next lap, since its slot was read before it was written.
  logic [INDEX_WIDTH-1:0] poll_next;
  logic [8:0]             polled_slot;
  logic [7:0]             polled_requester;
  logic [11:0]            polled_tag;
  logic                   polled_taken;
  logic [ENTRIES-1:0]     poll_other_vector;
  logic [ENTRIES-1:0]     poll_self_vector;
  logic                   poll_turn;
  logic                   poll_waiting;
  logic                   poll_claim;
  logic                   poll_ready;
  logic                   poll_advance;

  assign poll_slot = polled_slot;
  assign poll_waiting = polled_taken && entry_state[poll_pointer] == WAITING;

  // A slot owned by the polled entry's own requester does not keep the entry waiting: the
  // request stage grants it again and frees the entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      poll_other_vector[i] = entry_state[i] == OWNED && entry_slot[i] == polled_slot
                          && entry_requester[i] != polled_requester;
      poll_self_vector[i] = entry_state[i] == OWNED && entry_slot[i] == polled_slot
                         && entry_requester[i] == polled_requester;
    end
  end

  // Only the first entry of a line is woken, so the slot passes down the line in arrival order.
  // A request of the owner itself may be woken from anywhere in the line, since its repeat
  // grant takes the slot from nobody.
  assign poll_turn = entry_first[poll_pointer] || |poll_self_vector;

  // The poll stops at an entry whose turn it is until the writes in flight to its slot have taken
  // effect, while decode holds new writes to the slot. A check that moved on would meet a write stream
  // whose period divides the pass at the same point on every pass. Decode holds the writes from the
  // claim's second cycle, from a register, and the entry is woken only from then on.
  assign poll_claim = poll_waiting && poll_turn && poll_slot_open && !(|poll_other_vector);
  assign poll_ready = poll_claim && poll_claimed && poll_slot_idle;
  assign poll_advance = !(poll_claim && (reentry_valid || !poll_slot_idle || !poll_claimed));

  always_ff @(posedge clock) begin
    if (reset)
      poll_claimed <= 1'b0;
    else
      poll_claimed <= poll_claim && !poll_advance;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      poll_pointer <= '0;
      poll_next <= INDEX_WIDTH'(1);
      polled_taken <= 1'b0;
    end else if (poll_advance) begin
      poll_pointer <= poll_next;
      poll_next <= poll_next == INDEX_WIDTH'(ENTRIES - 1) ? '0 : poll_next + 1'b1;
      polled_taken <= entry_state[poll_next] != FREE;
    end
  end

  always_ff @(posedge clock) begin
    if (poll_advance) begin
      polled_slot <= entry_slot[poll_next];
      polled_requester <= entry_requester[poll_next];
      polled_tag <= entry_tag[poll_next];
    end
  end

  // reentry register
  // A woken request stays until decode takes it, since its waits for the clock gates, data credit
  // and its grant read's bank cycle are short. Writes to its slot wait behind it, so it is sent back
  // to waiting only if one went ahead while it had no data credit.
  logic                   returned_valid;
  logic [INDEX_WIDTH-1:0] returned_entry;

  always_ff @(posedge clock) begin
    if (reset) begin
      reentry_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      reentry_valid <= reentry_valid ? !(reentry_taken || reentry_held) : poll_ready;
      returned_valid <= reentry_held;
    end
  end

  always_ff @(posedge clock) begin
    returned_entry <= reentry_entry;
    if (poll_ready && !reentry_valid) begin
      reentry_entry <= poll_pointer;
      reentry_slot <= polled_slot;
      reentry_requester <= polled_requester;
      reentry_tag <= polled_tag;
    end
  end

  // entry update
  // Frees from the write pipeline are applied last. Decode holds keep them away from any
  // entry that the request stage touches in the same cycle.
  always_ff @(posedge clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_state[i] <= FREE;
      end else begin
        if (poll_ready && !reentry_valid && poll_pointer == INDEX_WIDTH'(i))
          entry_state[i] <= WOKEN;
        if ((new_owned || new_waiting) && allocate_vector[i])
          entry_state[i] <= new_owned ? OWNED : WAITING;
        if (woken_owned && request_entry == INDEX_WIDTH'(i))
          entry_state[i] <= OWNED;
        if (woken_waiting && request_entry == INDEX_WIDTH'(i))
          entry_state[i] <= WAITING;
        if (woken_free && request_entry == INDEX_WIDTH'(i))
          entry_state[i] <= FREE;
        if (release_valid && release_entry == INDEX_WIDTH'(i))
          entry_state[i] <= FREE;
        if (returned_valid && returned_entry == INDEX_WIDTH'(i))
          entry_state[i] <= WAITING;
      end
    end
  end

  // line order
  // A new request joins its line, and a woken one leaves it, one cycle after the request stage,
  // from registered values only, which keeps the line off the request path. The request stage
  // takes one request per cycle, so a cycle never holds both a join and a leave.
  logic                   joined_valid;
  logic [INDEX_WIDTH-1:0] joined_entry;
  logic [8:0]             joined_slot;
  logic                   joined;
  logic [ENTRIES-1:0]     line_vector;
  logic [ENTRIES-1:0]     last_vector;
  logic                   left_valid;
  logic [INDEX_WIDTH-1:0] left_entry;
  logic                   left;
  logic                   left_first;
  logic                   left_followed;
  logic [INDEX_WIDTH-1:0] left_follower;
  logic [ENTRIES-1:0]     ahead_vector;

  always_ff @(posedge clock) begin
    if (reset) begin
      joined_valid <= 1'b0;
      left_valid <= 1'b0;
    end else begin
      joined_valid <= request_valid && !request_woken;
      left_valid <= request_valid && request_woken;
    end
  end

  always_ff @(posedge clock) begin
    if (request_valid) begin
      joined_entry <= allocate_entry;
      joined_slot <= request_slot;
      left_entry <= request_entry;
    end
  end

  // the entry offered to a new request is waiting now only if the request had to wait, and a
  // woken entry that is waiting again has kept its place
  assign joined = joined_valid && entry_state[joined_entry] == WAITING;

  // The woken entry is read through a compare per entry, since from indexed reads synthesis
  // takes left_entry into the read ports and builds a second copy of it there without a clock gate.
  always_comb begin
    left = 1'b0;
    left_first = 1'b0;
    left_followed = 1'b0;
    left_follower = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (left_entry == INDEX_WIDTH'(i)) begin
        left = left_valid && entry_state[i] != WAITING;
        left_first = entry_first[i];
        left_followed = entry_followed[i];
        left_follower = entry_follower[i];
      end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      line_vector[i] = (entry_state[i] == WAITING || entry_state[i] == WOKEN) && entry_slot[i] == joined_slot
                    && joined_entry != INDEX_WIDTH'(i);
      last_vector[i] = line_vector[i] && !entry_followed[i];
      ahead_vector[i] = (entry_state[i] == WAITING || entry_state[i] == WOKEN) && entry_followed[i]
                     && entry_follower[i] == left_entry;
    end
  end

  // line update
  // All line fields share the enable of a join or leave, and the entries that change are picked
  // in the data, in and-or form. Per-entry enables would cover 6 flops or 1, too few for a clock
  // gate, and synthesis folds a select written as a mux back into such enables.
  logic               line_update;
  logic [ENTRIES-1:0] join_self;
  logic [ENTRIES-1:0] join_behind;
  logic [ENTRIES-1:0] leave_next;
  logic [ENTRIES-1:0] leave_behind;
  logic [ENTRIES-1:0] keep_link;
  logic               first_next [ENTRIES];
  logic               followed_next [ENTRIES];
  logic [INDEX_WIDTH-1:0] follower_next [ENTRIES];

  assign line_update = joined || left;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      join_self[i] = joined && joined_entry == INDEX_WIDTH'(i);
      join_behind[i] = joined && last_vector[i];
      leave_next[i] = left && left_first && left_followed && left_follower == INDEX_WIDTH'(i);
      leave_behind[i] = left && ahead_vector[i];
      keep_link[i] = !(join_self[i] || join_behind[i] || leave_behind[i]);

      first_next[i] = entry_first[i] && !join_self[i] || join_self[i] && !(|line_vector) || leave_next[i];
      followed_next[i] = entry_followed[i] && keep_link[i] || join_behind[i] || leave_behind[i] && left_followed;
      follower_next[i] = entry_follower[i] & {INDEX_WIDTH{keep_link[i]}}
                       | joined_entry & {INDEX_WIDTH{join_behind[i]}}
                       | left_follower & {INDEX_WIDTH{leave_behind[i]}};
    end
  end

  always_ff @(posedge clock) begin
    if (line_update) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_first[i] <= first_next[i];
        entry_followed[i] <= followed_next[i];
        entry_follower[i] <= follower_next[i];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if ((new_owned || new_waiting) && allocate_vector[i]) begin
        entry_slot[i] <= request_slot;
        entry_requester[i] <= request_requester;
      end
      if ((new_owned || new_waiting) && allocate_vector[i] || repeat_grant && same_vector[i])
        entry_tag[i] <= request_tag;
    end
  end

  // free entries
  logic allocate;
  logic [1:0] frees;

  assign allocate = new_owned || new_waiting;
  assign frees = 2'(release_valid) + 2'(woken_free);

  always_ff @(posedge clock) begin
    if (reset)
      free_count <= COUNT_WIDTH'(ENTRIES);
    else
      free_count <= free_count - COUNT_WIDTH'(allocate) + COUNT_WIDTH'(frees);
  end

  assign request_room = free_count > COUNT_WIDTH'(request_valid && !request_woken);
  assign full = free_count == '0;

  always_comb begin
    busy = reentry_valid;
    for (int i = 0; i < ENTRIES; i++)
      if (entry_state[i] == WAITING || entry_state[i] == WOKEN)
        busy = 1'b1;
  end

  // the checks wait for the first reset, since flops that start at random values can
  // break them before it
  bit reset_applied = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset_applied && !reset) begin
      assert (!(allocate && !(|free_vector)));
      assert (!(request_valid && request_woken && entry_state[request_entry] != WOKEN));
      assert (!(release_valid && entry_state[release_entry] != OWNED));
      assert (!(returned_valid && entry_state[returned_entry] != WOKEN));
      assert (!(request_valid && (own_vector & (own_vector - 1'b1)) != '0));
      assert (!(request_valid && !request_woken && !(|free_vector)));
      assert (!(joined && |line_vector && (last_vector == '0 || (last_vector & (last_vector - 1'b1)) != '0)));
      assert (!(left && left_first && ahead_vector != '0));
      assert (!(left && !left_first && (ahead_vector == '0 || (ahead_vector & (ahead_vector - 1'b1)) != '0)));
    end
  end

endmodule
