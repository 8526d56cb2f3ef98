module barasat_sq #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         m2s_req_valid,
  input  logic [95:0]  m2s_req_data,
  output logic         m2s_req_credit,
  input  logic         m2s_rwd_valid,
  input  logic [639:0] m2s_rwd_data,
  output logic         m2s_rwd_credit,
  input  logic         m2s_birsp_valid,
  input  logic [47:0]  m2s_birsp_data,
  output logic         m2s_birsp_credit,

  output logic         s2m_ndr_valid,
  output logic [47:0]  s2m_ndr_data,
  input  logic         s2m_ndr_credit,
  output logic         s2m_drs_valid,
  output logic [559:0] s2m_drs_data,
  input  logic         s2m_drs_credit,
  output logic         s2m_bisnp_valid,
  output logic [79:0]  s2m_bisnp_data,
  input  logic         s2m_bisnp_credit,

  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [511:0] dispatch_data,
  output logic [5:0]   dispatch_queue,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES);

  // scan chains are stitched in the flow
  assign scan_out = 16'd0;

  // resets
  logic core_rst_sync;
  logic mgmt_rst_sync;
  logic core_reset;
  logic mgmt_reset;

  sq_sync u_core_reset_sync (.clock(core_clk), .reset(1'b0), .data_in(core_rst_n), .data_out(core_rst_sync));
  sq_sync u_mgmt_reset_sync (.clock(mgmt_clk), .reset(1'b0), .data_in(mgmt_rst_n), .data_out(mgmt_rst_sync));

  assign core_reset = test_mode ? !core_rst_n : !core_rst_sync;
  assign mgmt_reset = test_mode ? !mgmt_rst_n : !mgmt_rst_sync;

  // root clock gates
  // Each enable register is set one cycle ahead of the work behind its gate. Reset holds
  // every gate open so that the logic behind it is reset too.
  logic       gate_home;
  logic [1:0] gate_bank;
  logic       gate_dispatch;
  logic       gate_out;
  logic       gate_home_next;
  logic [1:0] gate_bank_next;
  logic       gate_dispatch_next;
  logic       gate_out_next;
  logic       home_clock;
  logic       bank0_clock;
  logic       bank1_clock;
  logic       dispatch_clock;
  logic       out_clock;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gate_home <= 1'b1;
      gate_bank <= 2'b11;
      gate_dispatch <= 1'b1;
      gate_out <= 1'b1;
    end else begin
      gate_home <= gate_home_next;
      gate_bank <= gate_bank_next;
      gate_dispatch <= gate_dispatch_next;
      gate_out <= gate_out_next;
    end
  end

  sq_clock_gate u_gate_home (.clock(core_clk), .enable(gate_home || core_reset), .test_enable(scan_en), .gated_clock(home_clock));
  sq_clock_gate u_gate_bank0 (.clock(core_clk), .enable(gate_bank[0] || core_reset), .test_enable(scan_en), .gated_clock(bank0_clock));
  sq_clock_gate u_gate_bank1 (.clock(core_clk), .enable(gate_bank[1] || core_reset), .test_enable(scan_en), .gated_clock(bank1_clock));
  sq_clock_gate u_gate_dispatch (.clock(core_clk), .enable(gate_dispatch || core_reset), .test_enable(scan_en), .gated_clock(dispatch_clock));
  sq_clock_gate u_gate_out (.clock(core_clk), .enable(gate_out || core_reset), .test_enable(scan_en), .gated_clock(out_clock));

  // link pipes
  logic [45:15] window_base;
  logic         request_valid;
  logic [63:0]  request_header;
  logic [3:0]   request_opcode;
  logic [8:0]   request_slot;
  logic         request_window;
  logic         request_pop;
  logic         write_valid;
  logic [639:0] write_message;
  logic [3:0]   write_opcode;
  logic [8:0]   write_slot;
  logic         write_window;
  logic         write_full_line;
  logic         write_no_byte;
  logic         write_pop;
  logic         response_valid;
  logic [15:0]  response_message;
  logic         response_pop;
  logic         link_active;

  sq_link_in u_link_in (
    .clock(core_clk),
    .reset(core_reset),
    .window_base(window_base),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_data(m2s_req_data),
    .m2s_req_credit(m2s_req_credit),
    .m2s_rwd_valid(m2s_rwd_valid),
    .m2s_rwd_data(m2s_rwd_data),
    .m2s_rwd_credit(m2s_rwd_credit),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp_data(m2s_birsp_data),
    .m2s_birsp_credit(m2s_birsp_credit),
    .request_valid(request_valid),
    .request_header(request_header),
    .request_opcode(request_opcode),
    .request_slot(request_slot),
    .request_window(request_window),
    .request_pop(request_pop),
    .write_valid(write_valid),
    .write_message(write_message),
    .write_opcode(write_opcode),
    .write_slot(write_slot),
    .write_window(write_window),
    .write_full(write_full_line),
    .write_none(write_no_byte),
    .write_pop(write_pop),
    .response_valid(response_valid),
    .response_message(response_message),
    .response_pop(response_pop),
    .active(link_active)
  );

  logic         ndr_reserve;
  logic         ndr_push;
  logic [47:0]  ndr_message;
  logic         ndr_room;
  logic         drs_reserve;
  logic         drs_release;
  logic         drs_push;
  logic [559:0] drs_message;
  logic         drs_room;
  logic         drs_queued;
  logic         bisnp_release;
  logic         bisnp_push;
  logic [79:0]  bisnp_message;
  logic         bisnp_room;
  logic         out_busy;
  logic         pick_valid;

  sq_link_out u_link_out (
    .clock(core_clk),
    .gated_clock(out_clock),
    .reset(core_reset),
    .ndr_reserve(ndr_reserve),
    .ndr_release(1'b0),
    .ndr_push(ndr_push),
    .ndr_message(ndr_message),
    .ndr_room(ndr_room),
    .drs_reserve(drs_reserve),
    .drs_release(drs_release),
    .drs_push(drs_push),
    .drs_message(drs_message),
    .drs_room(drs_room),
    .drs_queued(drs_queued),
    .bisnp_reserve(pick_valid),
    .bisnp_release(bisnp_release),
    .bisnp_push(bisnp_push),
    .bisnp_message(bisnp_message),
    .bisnp_room(bisnp_room),
    .s2m_ndr_valid(s2m_ndr_valid),
    .s2m_ndr_data(s2m_ndr_data),
    .s2m_ndr_credit(s2m_ndr_credit),
    .s2m_drs_valid(s2m_drs_valid),
    .s2m_drs_data(s2m_drs_data),
    .s2m_drs_credit(s2m_drs_credit),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_credit(s2m_bisnp_credit),
    .busy(out_busy)
  );

  // grant tracker
  logic                   tracker_valid;
  logic                   tracker_woken;
  logic [INDEX_WIDTH-1:0] tracker_entry;
  logic [8:0]             tracker_slot;
  logic [7:0]             tracker_requester;
  logic [11:0]            tracker_tag;
  logic                   tracker_blocked;
  logic                   tracker_granted;
  logic                   tracker_room;
  logic [8:0]             match_slot;
  logic [7:0]             match_requester;
  logic                   match_owned;
  logic                   match_owner_match;
  logic [7:0]             match_owner;
  logic [INDEX_WIDTH-1:0] match_entry;
  logic                   release_valid;
  logic [INDEX_WIDTH-1:0] release_entry;
  logic [8:0]             poll_slot;
  logic                   poll_slot_open;
  logic                   poll_slot_idle;
  logic                   poll_claimed;
  logic                   reentry_valid;
  logic [INDEX_WIDTH-1:0] reentry_entry;
  logic [8:0]             reentry_slot;
  logic [7:0]             reentry_requester;
  logic [11:0]            reentry_tag;
  logic                   reentry_taken;
  logic                   reentry_held;
  logic                   tracker_full;
  logic                   tracker_busy;

  sq_tracker #(.ENTRIES(TRACKER_ENTRIES), .INDEX_WIDTH(INDEX_WIDTH)) u_tracker (
    .clock(home_clock),
    .reset(core_reset),
    .request_valid(tracker_valid),
    .request_woken(tracker_woken),
    .request_entry(tracker_entry),
    .request_slot(tracker_slot),
    .request_requester(tracker_requester),
    .request_tag(tracker_tag),
    .request_blocked(tracker_blocked),
    .request_granted(tracker_granted),
    .request_room(tracker_room),
    .write_slot(match_slot),
    .write_requester(match_requester),
    .write_owned(match_owned),
    .write_owner_match(match_owner_match),
    .write_owner(match_owner),
    .write_entry(match_entry),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .poll_slot(poll_slot),
    .poll_slot_open(poll_slot_open),
    .poll_slot_idle(poll_slot_idle),
    .poll_claimed(poll_claimed),
    .reentry_valid(reentry_valid),
    .reentry_entry(reentry_entry),
    .reentry_slot(reentry_slot),
    .reentry_requester(reentry_requester),
    .reentry_tag(reentry_tag),
    .reentry_taken(reentry_taken),
    .reentry_held(reentry_held),
    .full(tracker_full),
    .busy(tracker_busy)
  );

  // home engine
  logic [63:0]   queue_enable;
  logic [8:0]    pick_slot;
  logic          pick_bank;
  logic [63:0]   pick_queues;
  logic          request_hit;
  logic          write_hit_all;
  logic          write_hit_without0;
  logic          write_hit_without1;
  logic          dispatch1_valid;
  logic [8:0]    dispatch1_slot;
  logic          dispatch2_valid;
  logic [8:0]    dispatch2_slot;
  logic          dispatch2_bank;
  logic [8:0]    decode_request_slot;
  logic [8:0]    decode_write_slot;
  logic [1:0]    bank_booked;
  logic [1:0]    grant_book;
  logic [1:0]    write_issue;
  logic          write_full;
  logic          write_merging;
  logic [7:0]    write_address;
  logic [511:0]  write_line;
  logic [63:0]   write_enables;
  logic [31:0]   write_record;
  logic [7:0]    grant_address;
  logic [511:0]  capture0;
  logic [511:0]  capture1;
  logic          record_valid0;
  logic [31:0]   record0;
  logic          record_valid1;
  logic [31:0]   record1;
  logic          merge_valid0;
  logic          merge_complete0;
  logic          merge_valid1;
  logic          merge_complete1;
  logic [511:0]  complete;
  logic [511:0]  recall;
  logic [1:0]    window_error;
  logic          discarded_write;
  logic [2:0]    protocol_error;
  logic          recall_pending;
  logic [1:0]    home_wake_bank;
  logic [1:0]    dispatch_waiting_bank;
  logic [1:0]    bank_reserved;
  logic          write_finishing;
  logic          home_busy;

  sq_home #(.INDEX_WIDTH(INDEX_WIDTH)) u_home (
    .clock(home_clock),
    .reset(core_reset),
    .window_base(window_base),
    .gate_home(gate_home),
    .gate_bank(gate_bank),
    .dispatch_waiting(dispatch_waiting_bank),
    .request_valid(request_valid),
    .request_header(request_header),
    .request_opcode(request_opcode),
    .request_decode_slot(request_slot),
    .request_in_window(request_window),
    .request_pop(request_pop),
    .write_valid(write_valid),
    .write_message(write_message),
    .write_decode_opcode(write_opcode),
    .write_decode_slot(write_slot),
    .write_in_window(write_window),
    .write_full_line(write_full_line),
    .write_no_byte(write_no_byte),
    .write_pop(write_pop),
    .response_valid(response_valid),
    .response_message(response_message),
    .response_pop(response_pop),
    .tracker_valid(tracker_valid),
    .tracker_woken(tracker_woken),
    .tracker_entry(tracker_entry),
    .tracker_slot(tracker_slot),
    .tracker_requester(tracker_requester),
    .tracker_tag(tracker_tag),
    .tracker_blocked(tracker_blocked),
    .tracker_granted(tracker_granted),
    .tracker_room(tracker_room),
    .match_slot(match_slot),
    .match_requester(match_requester),
    .match_owned(match_owned),
    .match_owner_match(match_owner_match),
    .match_owner(match_owner),
    .match_entry(match_entry),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .poll_slot(poll_slot),
    .poll_slot_open(poll_slot_open),
    .poll_slot_idle(poll_slot_idle),
    .poll_claimed(poll_claimed),
    .reentry_valid(reentry_valid),
    .reentry_entry(reentry_entry),
    .reentry_slot(reentry_slot),
    .reentry_requester(reentry_requester),
    .reentry_tag(reentry_tag),
    .reentry_taken(reentry_taken),
    .reentry_held(reentry_held),
    .pick_valid(pick_valid),
    .pick_bank(pick_bank),
    .request_hit(request_hit),
    .write_hit_all(write_hit_all),
    .write_hit_without0(write_hit_without0),
    .write_hit_without1(write_hit_without1),
    .dispatch1_valid(dispatch1_valid),
    .dispatch1_slot(dispatch1_slot),
    .dispatch2_valid(dispatch2_valid),
    .dispatch2_slot(dispatch2_slot),
    .dispatch2_bank(dispatch2_bank),
    .decode_request_slot(decode_request_slot),
    .decode_write_slot(decode_write_slot),
    .bank_booked(bank_booked),
    .grant_book(grant_book),
    .write_issue(write_issue),
    .write_full(write_full),
    .write_merging(write_merging),
    .write_address(write_address),
    .write_line(write_line),
    .write_enables(write_enables),
    .write_record(write_record),
    .grant_address(grant_address),
    .capture0(capture0),
    .capture1(capture1),
    .record_valid0(record_valid0),
    .record0(record0),
    .record_valid1(record_valid1),
    .record1(record1),
    .merge_valid0(merge_valid0),
    .merge_complete0(merge_complete0),
    .merge_valid1(merge_valid1),
    .merge_complete1(merge_complete1),
    .ndr_reserve(ndr_reserve),
    .ndr_push(ndr_push),
    .ndr_message(ndr_message),
    .ndr_room(ndr_room),
    .drs_reserve(drs_reserve),
    .drs_release(drs_release),
    .drs_push(drs_push),
    .drs_message(drs_message),
    .drs_room(drs_room),
    .drs_queued(drs_queued),
    .bisnp_release(bisnp_release),
    .bisnp_push(bisnp_push),
    .bisnp_message(bisnp_message),
    .complete(complete),
    .recall(recall),
    .window_error(window_error),
    .discarded_write(discarded_write),
    .protocol_error(protocol_error),
    .recall_pending(recall_pending),
    .wake_bank(home_wake_bank),
    .bank_reserved(bank_reserved),
    .write_finishing(write_finishing),
    .busy(home_busy)
  );

  // line store
  logic [1:0] dispatch_issue;
  logic [1:0] bank_busy;

  assign dispatch_issue[0] = pick_valid && !pick_bank;
  assign dispatch_issue[1] = pick_valid && pick_bank;

  sq_bank u_bank0 (
    .clock(bank0_clock),
    .reset(core_reset),
    .test_enable(scan_en),
    .write_issue(write_issue[0]),
    .write_full(write_full),
    .write_merging(write_merging),
    .write_address(write_address),
    .write_line(write_line),
    .write_enables(write_enables),
    .write_record(write_record),
    .grant_issue(grant_book[0]),
    .grant_address(grant_address),
    .dispatch_issue(dispatch_issue[0]),
    .dispatch_address(pick_slot[8:1]),
    .capture(capture0),
    .record_valid(record_valid0),
    .record(record0),
    .merge_valid(merge_valid0),
    .merge_complete(merge_complete0),
    .busy(bank_busy[0])
  );

  sq_bank u_bank1 (
    .clock(bank1_clock),
    .reset(core_reset),
    .test_enable(scan_en),
    .write_issue(write_issue[1]),
    .write_full(write_full),
    .write_merging(write_merging),
    .write_address(write_address),
    .write_line(write_line),
    .write_enables(write_enables),
    .write_record(write_record),
    .grant_issue(grant_book[1]),
    .grant_address(grant_address),
    .dispatch_issue(dispatch_issue[1]),
    .dispatch_address(pick_slot[8:1]),
    .capture(capture1),
    .record_valid(record_valid1),
    .record(record1),
    .merge_valid(merge_valid1),
    .merge_complete(merge_complete1),
    .busy(bank_busy[1])
  );

  // completion tracker and dispatcher
  logic [63:0]      ready;
  logic [63:0]      next_ready;
  logic [191:0]     head;
  logic             dispatched;
  logic             dispatch_wake;
  logic [1:0]       dispatch_wake_bank;
  logic             dispatch_busy;

  sq_complete u_complete (
    .clock(dispatch_clock),
    .reset(core_reset),
    .complete(complete),
    .recall(recall),
    .advance(pick_queues),
    .ready(ready),
    .next_ready(next_ready),
    .head(head)
  );

  sq_dispatch u_dispatch (
    .clock(dispatch_clock),
    .reset(core_reset),
    .ready(ready),
    .next_ready(next_ready),
    .head(head),
    .queue_enable(queue_enable),
    .bank_booked(bank_booked),
    .grant_book(grant_book),
    .gate_home(gate_home),
    .gate_dispatch(gate_dispatch),
    .gate_bank(gate_bank),
    .bisnp_room(bisnp_room),
    .request_slot(decode_request_slot),
    .write_slot(decode_write_slot),
    .request_hit(request_hit),
    .write_hit_all(write_hit_all),
    .write_hit_without0(write_hit_without0),
    .write_hit_without1(write_hit_without1),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .pick_bank(pick_bank),
    .pick_queues(pick_queues),
    .stage1_valid(dispatch1_valid),
    .stage1_slot(dispatch1_slot),
    .stage2_valid(dispatch2_valid),
    .stage2_slot(dispatch2_slot),
    .stage2_bank(dispatch2_bank),
    .capture0(capture0),
    .capture1(capture1),
    .dispatch_ready(dispatch_ready),
    .dispatch_valid(dispatch_valid),
    .dispatch_data(dispatch_data),
    .dispatch_queue(dispatch_queue),
    .dispatched(dispatched),
    .wake(dispatch_wake),
    .wake_bank(dispatch_wake_bank),
    .waiting_bank(dispatch_waiting_bank),
    .busy(dispatch_busy)
  );

  // root gate enables
  assign gate_home_next = link_active || home_busy || tracker_busy || dispatch_wake;
  assign gate_bank_next = bank_busy | bank_reserved | grant_book | dispatch_issue | home_wake_bank | dispatch_wake_bank;
  assign gate_dispatch_next = dispatch_busy || dispatch_wake || write_finishing;
  assign gate_out_next = out_busy || ndr_reserve || drs_reserve || pick_valid;

  // registers and bridge
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  sq_regs u_regs (
    .clock(core_clk),
    .reset(core_reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .window_base(window_base),
    .queue_enable(queue_enable),
    .tracker_full(tracker_full),
    .recall_pending(recall_pending),
    .window_error(window_error),
    .discarded_write(discarded_write),
    .protocol_error(protocol_error),
    .dispatched(dispatched)
  );

  sq_bridge u_bridge (
    .mgmt_clock(mgmt_clk),
    .mgmt_reset(mgmt_reset),
    .core_clock(core_clk),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

endmodule
