module sq_home #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic [45:15]           window_base,
  input  logic                   gate_home,
  input  logic [1:0]             gate_bank,
  input  logic [1:0]             dispatch_waiting,

  input  logic                   request_valid,
  input  logic [63:0]            request_header,
  input  logic [3:0]             request_opcode,
  input  logic [8:0]             request_decode_slot,
  input  logic                   request_in_window,
  output logic                   request_pop,
  input  logic                   write_valid,
  input  logic [639:0]           write_message,
  input  logic [3:0]             write_decode_opcode,
  input  logic [8:0]             write_decode_slot,
  input  logic                   write_in_window,
  input  logic                   write_full_line,
  input  logic                   write_no_byte,
  output logic                   write_pop,
  input  logic                   response_valid,
  input  logic [15:0]            response_message,
  output logic                   response_pop,

  output logic                   tracker_valid,
  output logic                   tracker_woken,
  output logic [INDEX_WIDTH-1:0] tracker_entry,
  output logic [8:0]             tracker_slot,
  output logic [7:0]             tracker_requester,
  output logic [11:0]            tracker_tag,
  output logic                   tracker_blocked,
  input  logic                   tracker_granted,
  input  logic                   tracker_room,
  output logic [8:0]             match_slot,
  output logic [7:0]             match_requester,
  input  logic                   match_owned,
  input  logic                   match_owner_match,
  input  logic [7:0]             match_owner,
  input  logic [INDEX_WIDTH-1:0] match_entry,
  output logic                   release_valid,
  output logic [INDEX_WIDTH-1:0] release_entry,
  input  logic [8:0]             poll_slot,
  output logic                   poll_slot_open,
  output logic                   poll_slot_idle,
  input  logic                   poll_claimed,
  input  logic                   reentry_valid,
  input  logic [INDEX_WIDTH-1:0] reentry_entry,
  input  logic [8:0]             reentry_slot,
  input  logic [7:0]             reentry_requester,
  input  logic [11:0]            reentry_tag,
  output logic                   reentry_taken,
  output logic                   reentry_held,

  input  logic                   pick_valid,
  input  logic                   pick_bank,
  input  logic                   request_hit,
  input  logic                   write_hit_all,
  input  logic                   write_hit_without0,
  input  logic                   write_hit_without1,
  input  logic                   dispatch1_valid,
  input  logic [8:0]             dispatch1_slot,
  input  logic                   dispatch2_valid,
  input  logic [8:0]             dispatch2_slot,
  input  logic                   dispatch2_bank,
  output logic [8:0]             decode_request_slot,
  output logic [8:0]             decode_write_slot,
  output logic [1:0]             bank_booked,
  output logic [1:0]             grant_book,

  output logic [1:0]             write_issue,
  output logic                   write_full,
  output logic                   write_merging,
  output logic [7:0]             write_address,
  output logic [511:0]           write_line,
  output logic [63:0]            write_enables,
  output logic [31:0]            write_record,
  output logic [7:0]             grant_address,
  input  logic [511:0]           capture0,
  input  logic [511:0]           capture1,
  input  logic                   record_valid0,
  input  logic [31:0]            record0,
  input  logic                   record_valid1,
  input  logic [31:0]            record1,
  input  logic                   merge_valid0,
  input  logic                   merge_complete0,
  input  logic                   merge_valid1,
  input  logic                   merge_complete1,

  output logic                   ndr_reserve,
  output logic                   ndr_push,
  output logic [47:0]            ndr_message,
  input  logic                   ndr_room,
  output logic                   drs_reserve,
  output logic                   drs_release,
  output logic                   drs_push,
  output logic [559:0]           drs_message,
  input  logic                   drs_room,
  input  logic                   drs_queued,
  output logic                   bisnp_release,
  output logic                   bisnp_push,
  output logic [79:0]            bisnp_message,

  output logic [511:0]           complete,
  output logic [511:0]           recall,

  output logic [1:0]             window_error,
  output logic                   discarded_write,
  output logic [2:0]             protocol_error,
  output logic                   recall_pending,

  output logic [1:0]             wake_bank,
  output logic [1:0]             bank_reserved,
  output logic                   write_finishing,
  output logic                   busy
);

  localparam logic [3:0] MEM_RD = 4'h1;
  localparam logic [3:0] MEM_WR = 4'h1;
  localparam logic [3:0] MEM_WR_RETAIN = 4'h2;
  localparam logic [3:0] BI_CONFLICT = 4'h8;
  localparam logic [3:0] CMP = 4'h1;
  localparam logic [3:0] BI_CONFLICT_ACK = 4'h4;
  localparam logic [3:0] MEM_DATA = 4'h1;
  localparam logic [3:0] BI_SNP_INV = 4'h1;
  localparam logic [3:0] BI_RSP_I = 4'h1;

  logic [511:0] partial;

  // reservation table, one flag per bank for each of the next three cycles
  // A booking four cycles ahead is always free, because only this cycle's writes make one.
  logic [1:0] booked1;
  logic [1:0] booked2;
  logic [1:0] booked3;
  logic [1:0] cycle_number;

  assign bank_booked = booked1;

  // the cycle numbered 3 of a bank goes to its waiting dispatch reads before any grant read
  logic [1:0] read_booked;

  assign read_booked = booked1 | (dispatch_waiting & {2{cycle_number == 2'd2}});

  // pipeline registers
  logic                   request2_valid;
  logic                   request2_window;
  logic                   request2_woken;
  logic [INDEX_WIDTH-1:0] request2_entry;
  logic [8:0]             request2_slot;
  logic [7:0]             request2_requester;
  logic [11:0]            request2_tag;
  logic                   request2_read;
  logic                   request3_valid;
  logic                   request3_poison;
  logic                   request3_read;
  logic                   request3_bank;
  logic [7:0]             request3_requester;
  logic [11:0]            request3_tag;
  logic                   request4_valid;
  logic                   request4_poison;
  logic                   request4_read;
  logic                   request4_bank;
  logic [7:0]             request4_requester;
  logic [11:0]            request4_tag;

  logic                   write2_valid;
  logic                   write2_pipe;
  logic [3:0]             write2_opcode;
  logic [1:0]             write2_status;
  logic [8:0]             write2_slot;
  logic [7:0]             write2_requester;
  logic [11:0]            write2_tag;
  logic                   write2_retain;
  logic                   write2_full;
  logic                   write2_none;
  logic                   write2_merging;
  logic [63:0]            write2_enables;
  logic [511:0]           write2_line;
  logic                   write3_valid;
  logic [8:0]             write3_slot;
  logic                   write3_full;
  logic                   write3_none;
  logic                   write3_merging;
  logic [63:0]            write3_enables;
  logic [511:0]           write3_line;
  logic [31:0]            write3_record;
  logic                   write3_owned;
  logic                   write3_owner_write;
  logic [INDEX_WIDTH-1:0] write3_entry;
  logic                   write4_valid;
  logic [8:0]             write4_slot;
  logic                   write4_full;
  logic                   write4_none;
  logic                   write4_merging;
  logic                   write4_owned;
  logic                   write4_owner_write;
  logic [INDEX_WIDTH-1:0] write4_entry;
  logic                   write5_valid;
  logic [8:0]             write5_slot;
  logic                   write5_full;
  logic                   write5_none;
  logic                   write5_merging;
  logic                   write5_owned;
  logic                   write5_owner_write;
  logic [INDEX_WIDTH-1:0] write5_entry;

  function automatic logic in_flight(input logic [8:0] slot,
                                     input logic v2, input logic [8:0] s2,
                                     input logic v3, input logic [8:0] s3,
                                     input logic v4, input logic [8:0] s4,
                                     input logic v5, input logic [8:0] s5,
                                     input logic d1, input logic [8:0] t1,
                                     input logic d2, input logic [8:0] t2);
    return (v2 && s2 == slot) || (v3 && s3 == slot) || (v4 && s4 == slot) || (v5 && s5 == slot)
        || (d1 && t1 == slot) || (d2 && t2 == slot);
  endfunction

  // request decode
  logic         request_source_valid;
  logic [8:0]   request_slot;
  logic [7:0]   request_requester;
  logic [11:0]  request_tag;
  logic         request_read;
  logic         request_window;
  logic         request_partial;
  logic         request_bank;
  logic         request_busy;
  logic         request_write_same;
  logic         request_read_ok;
  logic         request_ready;
  logic [1:0]   request_bank_wait;
  logic [1:0]   grant_waiting;
  logic         request_go;
  logic         request_poison_go;
  logic         request_discard;
  logic         request_accept;

  // write decode signals used by the request holds
  logic [3:0]   write_opcode;
  logic         write_is_write;
  logic         write_window;
  logic [8:0]   write_slot;

  assign request_source_valid = reentry_valid || request_valid;
  assign request_slot = reentry_valid ? reentry_slot : request_decode_slot;
  assign request_requester = reentry_valid ? reentry_requester : request_header[23:16];
  assign request_tag = reentry_valid ? reentry_tag : request_header[15:4];
  assign request_read = reentry_valid || request_opcode == MEM_RD;
  assign request_window = reentry_valid || request_in_window;
  assign request_partial = partial[request_slot];
  assign request_bank = request_slot[0];

  assign request_busy = in_flight(request_slot,
                                  write2_pipe && write2_valid, write2_slot, write3_valid, write3_slot,
                                  write4_valid, write4_slot, write5_valid, write5_slot,
                                  dispatch1_valid, dispatch1_slot, dispatch2_valid, dispatch2_slot);
  // a woken request goes ahead of a write to its slot at decode, a new one waits behind it
  assign request_write_same = !reentry_valid && write_valid && write_is_write && write_window
                           && write_slot == request_slot;
  assign request_read_ok = !request_partial || (!read_booked[request_bank] && gate_bank[request_bank]);

  assign request_ready = request_source_valid && request_read && request_window && gate_home && drs_room
                      && !request_busy && !request_write_same && (reentry_valid || tracker_room);
  assign request_go = request_ready && request_read_ok;

  // A grant read refused only for its bank cycle holds new writes to that bank from the next cycle.
  // Bookings already made run out within four cycles, so the read is booked within five.
  assign request_bank_wait[0] = request_ready && request_partial && !request_bank && read_booked[0];
  assign request_bank_wait[1] = request_ready && request_partial && request_bank && read_booked[1];
  assign request_poison_go = request_source_valid && request_read && !request_window && gate_home && drs_room;
  assign request_discard = request_source_valid && !request_read && gate_home;

  // the grant read is booked before the dispatch pick is known and is never withdrawn
  assign grant_book[0] = request_go && request_partial && !request_bank;
  assign grant_book[1] = request_go && request_partial && request_bank;
  assign grant_address = request_slot[8:1];

  assign request_accept = (request_go && !request_hit) || request_poison_go || request_discard;
  assign request_pop = request_accept && !reentry_valid;
  assign reentry_taken = request_accept && reentry_valid;
  // a woken request waits at decode while writes or dispatch reads of its slot are in flight,
  // and goes back to waiting only once its slot is taken
  assign reentry_held = reentry_valid && request_hit;
  assign drs_reserve = (request_go && !request_hit) || request_poison_go;
  assign decode_request_slot = request_slot;

  assign wake_bank[0] = request_source_valid && request_read && request_window && request_partial && !request_bank;
  assign wake_bank[1] = request_source_valid && request_read && request_window && request_partial && request_bank;

  // write decode
  logic [63:0]  write_byte_enables;
  logic [7:0]   write_requester;
  logic [11:0]  write_tag;
  logic         write_retain;
  logic         write_conflict;
  logic         write_conflict_held;
  logic         write_unexpected;
  logic         write_complete_hit;
  logic         write_partial_hit;
  logic         write_all;
  logic         write_empty;
  logic         write_merge;
  logic         write_proceed;
  logic         write_busy;
  logic         write_bank;
  logic         write_bank_ok;
  logic         write_slot_claimed;
  logic         write_go;
  logic         write_claim;
  logic         write_accept_all;
  logic         write_accept_without0;
  logic         write_accept_without1;
  logic         write_accept;
  logic         write_book;

  assign write_opcode = write_decode_opcode;
  assign write_tag = write_message[591:580];
  assign write_requester = write_message[599:592];
  assign write_slot = write_decode_slot;
  assign write_byte_enables = write_message[575:512];
  assign write_is_write = write_opcode == MEM_WR || write_opcode == MEM_WR_RETAIN;
  assign write_retain = write_opcode == MEM_WR_RETAIN;
  assign write_conflict = write_opcode == BI_CONFLICT;
  assign write_unexpected = !write_is_write && !write_conflict;
  assign write_window = write_in_window;
  assign write_complete_hit = complete[write_slot];
  assign write_partial_hit = partial[write_slot];
  assign write_all = write_full_line;
  assign write_empty = write_no_byte;
  assign write_merge = write_partial_hit && !write_all && !write_empty;
  assign write_proceed = write_is_write && write_window && !write_complete_hit;
  assign write_bank = write_slot[0];

  assign write_busy = write_is_write && write_window
                   && in_flight(write_slot,
                                write2_pipe && write2_valid, write2_slot, write3_valid, write3_slot,
                                write4_valid, write4_slot, write5_valid, write5_slot,
                                dispatch1_valid, dispatch1_slot, dispatch2_valid, dispatch2_slot);

  // a two-cycle write leaves every cycle numbered 3 to the reads
  assign write_bank_ok = write_empty
                      || (!booked3[write_bank] && !grant_waiting[write_bank]
                          && (!write_merge || cycle_number == 2'd1 || cycle_number == 2'd2));

  // A write waits while the waiting poll holds its slot for the next request in line, and while that
  // request is woken and ready at decode. Otherwise a write stream in step with the poll could keep
  // the slot busy at every check. Without data credit the woken request cannot go, and the write does.
  assign write_slot_claimed = write_is_write && write_window
                           && ((poll_claimed && !reentry_valid && write_slot == poll_slot)
                               || (reentry_valid && drs_room && write_slot == reentry_slot));

  // an acknowledge may not pass a grant decided before it, so BIConflict waits for the grants to leave
  assign write_conflict_held = write_conflict && (request2_valid || request3_valid || request4_valid || drs_queued);

  assign write_go = write_valid && gate_home
                 && (write_unexpected
                     || (ndr_room && !write_busy && !write_slot_claimed && !write_conflict_held
                         && (!write_proceed || write_bank_ok)));
  // the grant booking picks among the outcomes for each dispatch pick, as the last gate
  assign write_claim = write_is_write && write_window;
  assign write_accept_all = write_go && !(write_hit_all && write_claim);
  assign write_accept_without0 = write_go && !(write_hit_without0 && write_claim);
  assign write_accept_without1 = write_go && !(write_hit_without1 && write_claim);
  assign write_accept = grant_book[0] ? write_accept_without0 : grant_book[1] ? write_accept_without1 : write_accept_all;
  assign write_pop = write_accept;
  assign ndr_reserve = write_accept && !write_unexpected;
  assign write_book = write_accept && write_proceed && !write_empty;
  assign decode_write_slot = write_slot;

  // back-invalidate response decode
  logic [8:0] response_slot;
  logic       response_kind;
  logic       response_match;

  assign response_slot = response_message[12:4];
  assign response_pop = response_valid && gate_home;
  assign response_kind = response_message[3:0] == BI_RSP_I && response_message[15:13] == 3'd0;
  assign response_match = response_kind && recall[response_slot];

  // event pulses
  assign window_error[0] = request_poison_go;
  assign window_error[1] = write_accept && write_is_write && !write_window;
  assign discarded_write = write_accept && write_is_write && write_window && write_complete_hit;
  assign protocol_error[0] = request_discard;
  assign protocol_error[1] = write_accept && write_unexpected;
  assign protocol_error[2] = response_pop && !response_match;

  // reservation table
  always_ff @(posedge clock) begin
    if (reset) begin
      booked1 <= '0;
      booked2 <= '0;
      booked3 <= '0;
      cycle_number <= '0;
      grant_waiting <= '0;
    end else begin
      cycle_number <= cycle_number + 2'd1;
      grant_waiting <= request_bank_wait;
      booked1 <= booked2;
      for (int b = 0; b < 2; b++) begin
        booked2[b] <= booked3[b] || (write_book && write_bank == 1'(b));
        booked3[b] <= write_book && write_merge && write_bank == 1'(b);
      end
    end
  end

  // request pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      request2_valid <= 1'b0;
      request3_valid <= 1'b0;
      request4_valid <= 1'b0;
    end else begin
      request2_valid <= (request_go && !request_hit) || request_poison_go;
      request3_valid <= request2_valid && (!request2_window || tracker_granted);
      request4_valid <= request3_valid;
    end
  end

  // stage registers load on every valid input, since a stage is read only while it is valid
  always_ff @(posedge clock) begin
    if (request_source_valid) begin
      request2_window <= request_window;
      request2_woken <= reentry_valid;
      request2_entry <= reentry_entry;
      request2_slot <= request_slot;
      request2_requester <= request_requester;
      request2_tag <= request_tag;
      request2_read <= request_window && request_partial;
    end
    if (request2_valid) begin
      request3_poison <= !request2_window;
      request3_read <= request2_read;
      request3_bank <= request2_slot[0];
      request3_requester <= request2_requester;
      request3_tag <= request2_tag;
    end
    if (request3_valid) begin
      request4_poison <= request3_poison;
      request4_read <= request3_read;
      request4_bank <= request3_bank;
      request4_requester <= request3_requester;
      request4_tag <= request3_tag;
    end
  end

  // tracker stage
  assign tracker_valid = request2_valid && request2_window;
  assign tracker_woken = request2_woken;
  assign tracker_entry = request2_entry;
  assign tracker_slot = request2_slot;
  assign tracker_requester = request2_requester;
  assign tracker_tag = request2_tag;
  assign tracker_blocked = complete[request2_slot] || recall[request2_slot];
  assign drs_release = tracker_valid && !tracker_granted;

  // data response
  logic [511:0] grant_data;

  assign grant_data = !request4_read ? 512'd0 : request4_bank ? capture1 : capture0;
  assign drs_push = request4_valid;
  assign drs_message = {23'd0, request4_poison, request4_requester, request4_tag, MEM_DATA, grant_data};

  // write pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      write2_valid <= 1'b0;
      write2_pipe <= 1'b0;
      write3_valid <= 1'b0;
      write4_valid <= 1'b0;
      write5_valid <= 1'b0;
    end else begin
      write2_valid <= write_accept && !write_unexpected;
      write2_pipe <= write_accept && write_proceed;
      write3_valid <= write2_valid && write2_pipe;
      write4_valid <= write3_valid;
      write5_valid <= write4_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (write_valid) begin
      write2_opcode <= write_conflict ? BI_CONFLICT_ACK : CMP;
      write2_status <= write_conflict ? 2'd0 : !write_window ? 2'd1 : write_complete_hit ? 2'd2 : 2'd0;
      write2_slot <= write_slot;
      write2_requester <= write_requester;
      write2_tag <= write_tag;
      write2_retain <= write_retain;
      write2_full <= write_all;
      write2_none <= write_empty;
      write2_merging <= write_merge;
      write2_enables <= write_byte_enables;
      write2_line <= write_message[511:0];
    end
  end

  assign ndr_push = write2_valid;
  assign ndr_message = {22'd0, write2_status, write2_requester, write2_tag, write2_opcode};
  assign match_slot = write2_slot;
  assign match_requester = write2_requester;

  // only the owner keeps a copy, so MemWrRetain from anyone else counts as MemWr
  logic record_recall;

  assign record_recall = match_owned && (write2_retain || !match_owner_match);

  always_ff @(posedge clock) begin
    if (write2_valid && write2_pipe) begin
      write3_slot <= write2_slot;
      write3_full <= write2_full;
      write3_none <= write2_none;
      write3_merging <= write2_merging;
      write3_enables <= write2_enables;
      write3_line <= write2_line;
      write3_record <= {11'd0, write2_tag, record_recall, match_owner};
      write3_owned <= match_owned;
      write3_owner_write <= match_owner_match && !write2_retain;
      write3_entry <= match_entry;
    end
    if (write3_valid) begin
      write4_slot <= write3_slot;
      write4_full <= write3_full;
      write4_none <= write3_none;
      write4_merging <= write3_merging;
      write4_owned <= write3_owned;
      write4_owner_write <= write3_owner_write;
      write4_entry <= write3_entry;
    end
    if (write4_valid) begin
      write5_slot <= write4_slot;
      write5_full <= write4_full;
      write5_none <= write4_none;
      write5_merging <= write4_merging;
      write5_owned <= write4_owned;
      write5_owner_write <= write4_owner_write;
      write5_entry <= write4_entry;
    end
  end

  // bank issue
  assign write_issue[0] = write3_valid && !write3_none && !write3_slot[0];
  assign write_issue[1] = write3_valid && !write3_none && write3_slot[0];
  assign write_full = write3_full;
  assign write_merging = write3_merging;
  assign write_address = write3_slot[8:1];
  assign write_line = write3_line;
  assign write_enables = write3_enables;
  assign write_record = write3_record;

  // write completion
  logic write5_complete;

  assign write5_complete = write5_full
                        || (write5_merging && (write5_slot[0] ? merge_complete1 : merge_complete0));
  assign release_valid = write5_valid && write5_owned && (write5_owner_write || write5_complete);
  assign release_entry = write5_entry;
  assign write_finishing = write5_valid;

  // dispatch record
  logic        dispatch_record_valid;
  logic [31:0] dispatch_record;
  logic        dispatch_recall;

  assign dispatch_record_valid = dispatch2_bank ? record_valid1 : record_valid0;
  assign dispatch_record = dispatch2_bank ? record1 : record0;
  assign dispatch_recall = dispatch2_valid && dispatch_record[8];
  assign bisnp_push = dispatch_recall;
  assign bisnp_release = dispatch2_valid && !dispatch_record[8];
  assign bisnp_message = {16'd0, window_base, dispatch2_slot, dispatch_record[7:0], 3'd0, dispatch2_slot, BI_SNP_INV};

  // slot state
  // A pick clears complete one cycle late, from the read stage. Every reader of the flag also
  // holds a slot with a dispatch read in flight, and the queue head has already moved on.
  always_ff @(posedge clock) begin
    for (int s = 0; s < 512; s++) begin
      if (reset) begin
        partial[s] <= 1'b0;
        complete[s] <= 1'b0;
        recall[s] <= 1'b0;
      end else begin
        if (write5_valid && write5_slot == 9'(s)) begin
          if (write5_complete) begin
            partial[s] <= 1'b0;
            complete[s] <= 1'b1;
          end else if (!write5_none) begin
            partial[s] <= 1'b1;
          end
        end
        if (dispatch1_valid && dispatch1_slot == 9'(s))
          complete[s] <= 1'b0;
        // clearing a flag that is already clear changes nothing, so the clear skips the
        // 512-way read of recall behind response_match
        if (response_pop && response_kind && response_slot == 9'(s))
          recall[s] <= 1'b0;
        if (dispatch_recall && dispatch2_slot == 9'(s))
          recall[s] <= 1'b1;
      end
    end
  end

  assign recall_pending = |recall;

  // waiting poll
  assign poll_slot_open = !complete[poll_slot] && !recall[poll_slot];
  assign poll_slot_idle = !in_flight(poll_slot,
                                     write2_pipe && write2_valid, write2_slot, write3_valid, write3_slot,
                                     write4_valid, write4_slot, write5_valid, write5_slot,
                                     dispatch1_valid, dispatch1_slot, dispatch2_valid, dispatch2_slot);

  // root gate requests
  assign bank_reserved = booked1 | booked2 | booked3;
  assign busy = request2_valid || request3_valid || request4_valid
             || write2_valid || write3_valid || write4_valid || write5_valid
             || |booked1 || |booked2 || |booked3 || dispatch1_valid || dispatch2_valid;

  // checks
  // the checks wait for the first reset, since flops that start at random values can
  // break them before it
  bit reset_applied = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_applied <= 1'b1;
  end

  // a woken request lets writes to its slot pass only while it has no data credit
  bit reentry_credit_lost = 1'b0;

  always_ff @(posedge clock)
    reentry_credit_lost <= reentry_valid && !reentry_taken && !reentry_held && (reentry_credit_lost || !drs_room);

  always_ff @(posedge clock) begin
    if (reset_applied && !reset) begin
      assert (!(write_book && booked3[write_bank]));
      assert (!(grant_book[0] && booked1[0]));
      assert (!(grant_book[1] && booked1[1]));
      assert (!(pick_valid && booked1[pick_bank]));
      assert (!(pick_valid && grant_book[pick_bank]));
      assert (!(pick_valid && !gate_home));
      assert (!(write5_valid && write5_merging && !(write5_slot[0] ? merge_valid1 : merge_valid0)));
      assert (!(dispatch2_valid && !dispatch_record_valid));
      assert (!(write5_valid && write5_full && complete[write5_slot]));
      assert ((partial & complete) == '0);
      assert (!(reentry_valid && !reentry_credit_lost && (request_busy || request_hit)));
    end
  end

endmodule
