module sq_dispatch (
  input  logic            clock,
  input  logic            reset,

  input  logic [63:0]     ready,
  input  logic [63:0]     next_ready,
  input  logic [191:0]    head,
  input  logic [63:0]     queue_enable,
  input  logic [1:0]      bank_booked,
  input  logic [1:0]      grant_book,
  input  logic            gate_home,
  input  logic            gate_dispatch,
  input  logic [1:0]      gate_bank,
  input  logic            bisnp_room,

  input  logic [8:0]      request_slot,
  input  logic [8:0]      write_slot,
  output logic            request_hit,
  output logic            write_hit_all,
  output logic            write_hit_without0,
  output logic            write_hit_without1,

  output logic            pick_valid,
  output logic [8:0]      pick_slot,
  output logic            pick_bank,
  output logic [63:0]     pick_queues,

  output logic            stage1_valid,
  output logic [8:0]      stage1_slot,
  output logic            stage2_valid,
  output logic [8:0]      stage2_slot,
  output logic            stage2_bank,

  input  logic [511:0]    capture0,
  input  logic [511:0]    capture1,

  input  logic            dispatch_ready,
  output logic            dispatch_valid,
  output logic [511:0]    dispatch_data,
  output logic [5:0]      dispatch_queue,

  output logic            dispatched,
  output logic            wake,
  output logic [1:0]      wake_bank,
  output logic [1:0]      waiting_bank,
  output logic            busy
);

  function automatic logic [63:0] lowest(input logic [63:0] vector);
    logic [63:0] below;
    below = vector << 1;
    for (int step = 1; step < 64; step = step * 2)
      below = below | (below << step);
    return vector & ~below;
  endfunction

  logic [5:0] last;
  logic [63:0] after_last;

  always_comb begin
    for (int q = 0; q < 64; q++)
      after_last[q] = 6'(q) > last;
  end

  function automatic logic [63:0] round_robin(input logic [63:0] eligible, input logic [63:0] upper);
    logic [63:0] high;
    high = eligible & upper;
    return |high ? lowest(high) : lowest(eligible);
  endfunction

  // descriptor room, counted with the registered ready
  logic [2:0] room;
  logic       ready_registered;
  logic       valid_registered;
  logic       taken;
  logic [2:0] room_given;

  assign taken = ready_registered && valid_registered;
  assign room_given = room + 3'(taken);

  // arbitration
  // One pick is made for each way a grant read can take a bank in this cycle, so the late
  // grant booking only selects among finished picks. The room and root gate terms arrive
  // late as well, and qualify the finished pick in the same way. A closed bank gate holds
  // the pick rather than passing its queue over, so the order never depends on the gates.
  logic [63:0] head_bank;
  logic [63:0] base;
  logic [63:0] eligible_all;
  logic [63:0] pick_all;
  logic [63:0] pick_without0;
  logic [63:0] pick_without1;
  logic [63:0] pick_onehot;
  logic        room_ok;
  logic        go;
  logic [1:0]  bank_ok;

  always_comb begin
    for (int q = 0; q < 64; q++)
      head_bank[q] = head[3*q];
  end

  // a place given back by the registered transfer can be taken again in the same cycle
  assign room_ok = (room != 3'd0 || taken) && bisnp_room;
  assign go = room_ok && gate_home && gate_dispatch;
  assign bank_ok = ~bank_booked;
  assign base = ready & queue_enable;
  assign eligible_all = base & ((head_bank & {64{bank_ok[1]}}) | (~head_bank & {64{bank_ok[0]}}));

  assign pick_all = round_robin(eligible_all, after_last);
  assign pick_without0 = round_robin(eligible_all & head_bank, after_last);
  assign pick_without1 = round_robin(eligible_all & ~head_bank, after_last);

  // pick encoding
  logic       valid_all;
  logic       valid_without0;
  logic       valid_without1;
  logic [5:0] queue_all;
  logic [5:0] queue_without0;
  logic [5:0] queue_without1;
  logic [2:0] head_all;
  logic [2:0] head_without0;
  logic [2:0] head_without1;

  assign valid_all = |eligible_all;
  assign valid_without0 = |(eligible_all & head_bank);
  assign valid_without1 = |(eligible_all & ~head_bank);

  always_comb begin
    queue_all = '0;
    queue_without0 = '0;
    queue_without1 = '0;
    head_all = '0;
    head_without0 = '0;
    head_without1 = '0;
    for (int q = 0; q < 64; q++) begin
      if (pick_all[q]) begin
        queue_all = queue_all | 6'(q);
        head_all = head_all | head[3*q +: 3];
      end
      if (pick_without0[q]) begin
        queue_without0 = queue_without0 | 6'(q);
        head_without0 = head_without0 | head[3*q +: 3];
      end
      if (pick_without1[q]) begin
        queue_without1 = queue_without1 | 6'(q);
        head_without1 = head_without1 | head[3*q +: 3];
      end
    end
  end

  logic [5:0] pick_queue;
  logic [2:0] pick_head;

  logic [63:0] chosen_onehot;
  logic        chosen_valid;
  logic [5:0]  chosen_queue;
  logic [2:0]  chosen_head;

  always_comb begin
    if (grant_book[0]) begin
      chosen_onehot = pick_without0;
      chosen_valid = valid_without0;
      chosen_queue = queue_without0;
      chosen_head = head_without0;
    end else if (grant_book[1]) begin
      chosen_onehot = pick_without1;
      chosen_valid = valid_without1;
      chosen_queue = queue_without1;
      chosen_head = head_without1;
    end else begin
      chosen_onehot = pick_all;
      chosen_valid = valid_all;
      chosen_queue = queue_all;
      chosen_head = head_all;
    end
  end

  // bank gate of each pick
  logic open_all;
  logic open_without0;
  logic open_without1;
  logic chosen_open;
  logic go_chosen;

  assign open_all = head_all[0] ? gate_bank[1] : gate_bank[0];
  assign open_without0 = gate_bank[1];
  assign open_without1 = gate_bank[0];
  assign chosen_open = grant_book[0] ? open_without0 : grant_book[1] ? open_without1 : open_all;
  assign go_chosen = go && chosen_open;

  assign pick_onehot = chosen_onehot & {64{go_chosen}};
  assign pick_valid = chosen_valid && go_chosen;
  assign pick_queue = chosen_queue & {6{go_chosen}};
  assign pick_head = chosen_head & {3{go_chosen}};

  assign pick_slot = {pick_queue, pick_head};
  assign pick_bank = pick_head[0];
  assign pick_queues = pick_onehot;

  always_ff @(posedge clock) begin
    if (reset)
      last <= 6'd63;
    else if (pick_valid)
      last <= pick_queue;
  end

  // slot hits for decode holds
  // A grant read is booked only for a partial slot, which is never a complete head, so the
  // request needs only the pick made without a grant read.
  logic [63:0] request_match;
  logic [63:0] write_match;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      request_match[q] = request_slot[8:3] == 6'(q) && head[3*q +: 3] == request_slot[2:0];
      write_match[q] = write_slot[8:3] == 6'(q) && head[3*q +: 3] == write_slot[2:0];
    end
  end

  assign request_hit = go && open_all && |(pick_all & request_match);
  assign write_hit_all = go && open_all && |(pick_all & write_match);
  assign write_hit_without0 = go && open_without0 && |(pick_without0 & write_match);
  assign write_hit_without1 = go && open_without1 && |(pick_without1 & write_match);

  // read pipeline
  logic       stage1_bank;
  logic [5:0] stage1_queue;
  logic [5:0] stage2_queue;
  logic       stage3_valid;
  logic       stage3_bank;
  logic [5:0] stage3_queue;
  logic       transport_valid;
  logic [511:0] transport_data;
  logic [5:0] transport_queue;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      stage1_valid <= pick_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      transport_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (pick_valid) begin
      stage1_slot <= pick_slot;
      stage1_bank <= pick_bank;
      stage1_queue <= pick_queue;
    end
    if (stage1_valid) begin
      stage2_slot <= stage1_slot;
      stage2_bank <= stage1_bank;
      stage2_queue <= stage1_queue;
    end
    if (stage2_valid) begin
      stage3_bank <= stage2_bank;
      stage3_queue <= stage2_queue;
    end
    if (stage3_valid) begin
      transport_data <= stage3_bank ? capture1 : capture0;
      transport_queue <= stage3_queue;
    end
  end

  // descriptor queue
  // Every descriptor is written into the queue, and the port register takes the incoming one
  // directly while the queue is empty. dispatch_ready then loads only the port register and
  // the read pointer, which sit at the east pins.
  logic [517:0] queue [5];
  logic [2:0]   write_index;
  logic         write_lap;
  logic [2:0]   read_index;
  logic         read_lap;
  logic         queue_empty;
  logic         port_load;
  logic         available;

  assign queue_empty = write_index == read_index && write_lap == read_lap;
  assign port_load = !dispatch_valid || dispatch_ready;
  assign available = !queue_empty || transport_valid;

  always_ff @(posedge clock) begin
    if (transport_valid)
      queue[write_index] <= {transport_queue, transport_data};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (transport_valid) begin
      write_index <= write_index == 3'd4 ? 3'd0 : write_index + 3'd1;
      write_lap <= write_index == 3'd4 ? !write_lap : write_lap;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_index <= '0;
      read_lap <= 1'b0;
    end else if (port_load && available) begin
      read_index <= read_index == 3'd4 ? 3'd0 : read_index + 3'd1;
      read_lap <= read_index == 3'd4 ? !read_lap : read_lap;
    end
  end

  // port register
  always_ff @(posedge clock) begin
    if (reset)
      dispatch_valid <= 1'b0;
    else if (port_load)
      dispatch_valid <= available;
  end

  always_ff @(posedge clock) begin
    if (port_load && available)
      {dispatch_queue, dispatch_data} <= queue_empty ? {transport_queue, transport_data} : queue[read_index];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_registered <= 1'b0;
      valid_registered <= 1'b0;
      room <= 3'd6;
    end else begin
      ready_registered <= dispatch_ready;
      valid_registered <= dispatch_valid;
      room <= pick_valid ? room_given - 3'd1 : room_given;
    end
  end

  assign dispatched = taken;

  // root gate requests
  // The gates are asked for one cycle ahead of the pick that needs them: in the cycle in which
  // the port frees a place, and for the bank of a queue's next slot once that slot is complete.
  logic [63:0] waiting;
  logic        wake_room;
  logic [1:0]  waiting_now;

  assign waiting = ready & queue_enable;
  assign wake_room = room_given != 3'd0 || (dispatch_valid && dispatch_ready);
  assign waiting_now[0] = |(waiting & ~head_bank);
  assign waiting_now[1] = |(waiting & head_bank);
  assign wake = wake_room && |waiting;
  assign wake_bank[0] = wake_room && (waiting_now[0] || |(waiting & head_bank & next_ready));
  assign wake_bank[1] = wake_room && (waiting_now[1] || |(waiting & ~head_bank & next_ready));

  // banks with a queue waiting, for the grant reads' bookings
  always_ff @(posedge clock) begin
    if (reset)
      waiting_bank <= 2'b00;
    else
      waiting_bank <= waiting_now & {2{room_ok}};
  end

  assign busy = stage1_valid || stage2_valid || stage3_valid || transport_valid || dispatch_valid
             || !queue_empty || valid_registered;

  // the checks wait for the first reset, since flops that start at random values can
  // break them before it
  bit reset_applied = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset_applied && !reset) begin
      assert (room <= 3'd6);
      assert (!(grant_book[0] && grant_book[1]));
      assert (!(transport_valid && !queue_empty && write_index == read_index));
    end
  end

endmodule
