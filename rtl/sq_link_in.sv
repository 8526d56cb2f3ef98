module sq_link_in (
  input  logic         clock,
  input  logic         reset,
  input  logic [45:15] window_base,

  input  logic         m2s_req_valid,
  input  logic [95:0]  m2s_req_data,
  output logic         m2s_req_credit,
  input  logic         m2s_rwd_valid,
  input  logic [639:0] m2s_rwd_data,
  output logic         m2s_rwd_credit,
  input  logic         m2s_birsp_valid,
  input  logic [47:0]  m2s_birsp_data,
  output logic         m2s_birsp_credit,

  output logic         request_valid,
  output logic [63:0]  request_header,
  output logic [3:0]   request_opcode,
  output logic [8:0]   request_slot,
  output logic         request_window,
  input  logic         request_pop,
  output logic         write_valid,
  output logic [639:0] write_message,
  output logic [3:0]   write_opcode,
  output logic [8:0]   write_slot,
  output logic         write_window,
  output logic         write_full,
  output logic         write_none,
  input  logic         write_pop,
  output logic         response_valid,
  output logic [15:0]  response_message,
  input  logic         response_pop,

  output logic         active
);

  // port registers
  logic         request_port_valid;
  logic [63:0]  request_port;
  logic         write_port_valid;
  logic [639:0] write_port;
  logic         response_port_valid;
  logic [15:0]  response_port;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_port_valid <= 1'b0;
      write_port_valid <= 1'b0;
      response_port_valid <= 1'b0;
    end else begin
      request_port_valid <= m2s_req_valid;
      write_port_valid <= m2s_rwd_valid;
      response_port_valid <= m2s_birsp_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (m2s_req_valid)
      request_port <= m2s_req_data[63:0];
    if (m2s_rwd_valid)
      write_port <= m2s_rwd_data;
    if (m2s_birsp_valid)
      response_port <= m2s_birsp_data[15:0];
  end

  // inbound buffers
  // The port register is written into the buffer on every message and decode reads the port
  // register while the buffer is empty. A pop then only moves the read pointer, so the late
  // accept decision never reaches the entry load enables.
  logic [63:0]  request_buffer [8];
  logic [3:0]   request_write_pointer;
  logic [3:0]   request_read_pointer;
  logic         request_empty;
  logic [639:0] write_buffer [8];
  logic [3:0]   write_write_pointer;
  logic [3:0]   write_read_pointer;
  logic         write_empty;
  logic [15:0]  response_buffer [4];
  logic [2:0]   response_write_pointer;
  logic [2:0]   response_read_pointer;
  logic         response_empty;

  always_ff @(posedge clock) begin
    if (request_port_valid)
      request_buffer[request_write_pointer[2:0]] <= request_port;
    if (write_port_valid)
      write_buffer[write_write_pointer[2:0]] <= write_port;
    if (response_port_valid)
      response_buffer[response_write_pointer[1:0]] <= response_port;
  end

  // the empty flags are kept as flip-flops because they select the whole decode view
  logic [3:0] request_stored;
  logic [3:0] write_stored;
  logic [2:0] response_stored;
  logic       request_empty_kept;
  logic       request_empty_popped;
  logic       write_empty_kept;
  logic       write_empty_popped;
  logic       response_empty_kept;
  logic       response_empty_popped;

  assign request_stored = request_write_pointer - request_read_pointer + 4'(request_port_valid);
  assign write_stored = write_write_pointer - write_read_pointer + 4'(write_port_valid);
  assign response_stored = response_write_pointer - response_read_pointer + 3'(response_port_valid);
  assign request_empty_kept = request_stored == 4'd0;
  assign request_empty_popped = request_stored == 4'd1;
  assign write_empty_kept = write_stored == 4'd0;
  assign write_empty_popped = write_stored == 4'd1;
  assign response_empty_kept = response_stored == 3'd0;
  assign response_empty_popped = response_stored == 3'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_empty <= 1'b1;
      write_empty <= 1'b1;
      response_empty <= 1'b1;
    end else begin
      request_empty <= request_pop ? request_empty_popped : request_empty_kept;
      write_empty <= write_pop ? write_empty_popped : write_empty_kept;
      response_empty <= response_pop ? response_empty_popped : response_empty_kept;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      request_write_pointer <= '0;
      request_read_pointer <= '0;
      write_write_pointer <= '0;
      write_read_pointer <= '0;
      response_write_pointer <= '0;
      response_read_pointer <= '0;
    end else begin
      if (request_port_valid)
        request_write_pointer <= request_write_pointer + 4'd1;
      if (request_pop)
        request_read_pointer <= request_read_pointer + 4'd1;
      if (write_port_valid)
        write_write_pointer <= write_write_pointer + 4'd1;
      if (write_pop)
        write_read_pointer <= write_read_pointer + 4'd1;
      if (response_port_valid)
        response_write_pointer <= response_write_pointer + 3'd1;
      if (response_pop)
        response_read_pointer <= response_read_pointer + 3'd1;
    end
  end

  // decode view
  assign request_valid = !request_empty || request_port_valid;
  assign request_header = request_empty ? request_port : request_buffer[request_read_pointer[2:0]];
  assign write_valid = !write_empty || write_port_valid;
  assign write_message = write_empty ? write_port : write_buffer[write_read_pointer[2:0]];
  assign response_valid = !response_empty || response_port_valid;
  assign response_message = response_empty ? response_port : response_buffer[response_read_pointer[1:0]];

  assign active = request_valid || write_valid || response_valid;

  // decode fields
  // Opcode, slot, window match and enable summary reach decode through a one-hot selection
  // register of their own, so these few bits do not wait for the select tree of the wide view.
  localparam logic [8:0] PORT_VIEW = 9'h100;

  logic [8:0]  request_select;
  logic [8:0]  write_select;
  logic [8:0]  request_select_kept;
  logic [8:0]  request_select_popped;
  logic [8:0]  write_select_kept;
  logic [8:0]  write_select_popped;
  logic [8:0]  request_entry_window;
  logic [8:0]  write_entry_window;
  logic [7:0]  write_buffer_full;
  logic [7:0]  write_buffer_none;
  logic        write_port_full;
  logic        write_port_none;

  assign request_select_kept = request_empty_kept ? PORT_VIEW : 9'(8'd1 << request_read_pointer[2:0]);
  assign request_select_popped = request_empty_popped ? PORT_VIEW : 9'(8'd1 << (request_read_pointer[2:0] + 3'd1));
  assign write_select_kept = write_empty_kept ? PORT_VIEW : 9'(8'd1 << write_read_pointer[2:0]);
  assign write_select_popped = write_empty_popped ? PORT_VIEW : 9'(8'd1 << (write_read_pointer[2:0] + 3'd1));

  always_ff @(posedge clock) begin
    if (reset) begin
      request_select <= PORT_VIEW;
      write_select <= PORT_VIEW;
    end else begin
      request_select <= request_pop ? request_select_popped : request_select_kept;
      write_select <= write_pop ? write_select_popped : write_select_kept;
    end
  end

  assign write_port_full = &write_port[575:512];
  assign write_port_none = ~|write_port[575:512];

  always_ff @(posedge clock) begin
    if (write_port_valid) begin
      write_buffer_full[write_write_pointer[2:0]] <= write_port_full;
      write_buffer_none[write_write_pointer[2:0]] <= write_port_none;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      request_entry_window[i] = request_buffer[i][63:33] == window_base;
      write_entry_window[i] = write_buffer[i][639:609] == window_base;
    end
    request_entry_window[8] = request_port[63:33] == window_base;
    write_entry_window[8] = write_port[639:609] == window_base;
  end

  always_comb begin
    request_opcode = request_select[8] ? request_port[3:0] : '0;
    request_slot = request_select[8] ? request_port[32:24] : '0;
    write_opcode = write_select[8] ? write_port[579:576] : '0;
    write_slot = write_select[8] ? write_port[608:600] : '0;
    write_full = write_select[8] && write_port_full;
    write_none = write_select[8] && write_port_none;
    for (int i = 0; i < 8; i++) begin
      if (request_select[i]) begin
        request_opcode = request_opcode | request_buffer[i][3:0];
        request_slot = request_slot | request_buffer[i][32:24];
      end
      if (write_select[i]) begin
        write_opcode = write_opcode | write_buffer[i][579:576];
        write_slot = write_slot | write_buffer[i][608:600];
        write_full = write_full || write_buffer_full[i];
        write_none = write_none || write_buffer_none[i];
      end
    end
  end

  assign request_window = |(request_select & request_entry_window);
  assign write_window = |(write_select & write_entry_window);

  // credit return
  // The counters start at the full entry count, so the credits go out one a cycle after reset.
  // A pop is returned at once, and only an owed credit waits, so the late pop is the last gate.
  logic [3:0] request_owed;
  logic [3:0] write_owed;
  logic [2:0] response_owed;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_owed <= 4'd8;
      write_owed <= 4'd8;
      response_owed <= 3'd4;
      m2s_req_credit <= 1'b0;
      m2s_rwd_credit <= 1'b0;
      m2s_birsp_credit <= 1'b0;
    end else begin
      m2s_req_credit <= request_pop || request_owed != 4'd0;
      m2s_rwd_credit <= write_pop || write_owed != 4'd0;
      m2s_birsp_credit <= response_pop || response_owed != 3'd0;
      if (!request_pop && request_owed != 4'd0)
        request_owed <= request_owed - 4'd1;
      if (!write_pop && write_owed != 4'd0)
        write_owed <= write_owed - 4'd1;
      if (!response_pop && response_owed != 3'd0)
        response_owed <= response_owed - 3'd1;
    end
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
      assert (!(request_pop && !request_valid));
      assert (!(write_pop && !write_valid));
      assert (!(response_pop && !response_valid));
      assert (!(request_port_valid && request_write_pointer[2:0] == request_read_pointer[2:0] && !request_empty));
      assert (!(write_port_valid && write_write_pointer[2:0] == write_read_pointer[2:0] && !write_empty));
      assert (!(response_port_valid && response_write_pointer[1:0] == response_read_pointer[1:0] && !response_empty));
      assert (request_select == (request_empty ? PORT_VIEW : 9'(8'd1 << request_read_pointer[2:0])));
      assert (write_select == (write_empty ? PORT_VIEW : 9'(8'd1 << write_read_pointer[2:0])));
    end
  end

endmodule
