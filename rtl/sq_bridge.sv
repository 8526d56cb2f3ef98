module sq_bridge (
  input  logic        mgmt_clock,
  input  logic        mgmt_reset,
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // management port registers
  logic        request_port;
  logic        write_port;
  logic [15:0] address_port;
  logic [31:0] write_data_port;

  always_ff @(posedge mgmt_clock) begin
    if (mgmt_reset) begin
      request_port <= 1'b0;
    end else begin
      request_port <= reg_req;
    end
  end

  always_ff @(posedge mgmt_clock) begin
    write_port <= reg_write;
    address_port <= reg_addr;
    write_data_port <= reg_wdata;
  end

  // crossing signals
  logic        request_level;
  logic        request_synced;
  logic        acknowledge_level;
  logic        acknowledge_synced;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic [31:0] read_data_held;

  // management side
  logic releasing;
  logic start;
  logic finish;

  assign start = request_port & ~request_level & ~releasing;
  assign finish = request_level & acknowledge_synced;

  // a new access waits for reg_req to fall as well as the acknowledge, so that
  // one request is never taken twice
  always_ff @(posedge mgmt_clock) begin
    if (mgmt_reset) begin
      request_level <= 1'b0;
      releasing <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_level <= start | (request_level & ~acknowledge_synced);
      releasing <= finish | (releasing & (acknowledge_synced | request_port));
      reg_ack <= finish;
    end
  end

  always_ff @(posedge mgmt_clock) begin
    if (start) begin
      held_write <= write_port;
      held_address <= address_port;
      held_write_data <= write_data_port;
    end
  end

  always_ff @(posedge mgmt_clock) begin
    if (mgmt_reset) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_data_held;
    end
  end

  sq_sync u_acknowledge_sync (
    .clock(mgmt_clock),
    .reset(mgmt_reset),
    .data_in(acknowledge_level),
    .data_out(acknowledge_synced)
  );

  // core side
  logic busy;
  logic issue;

  // The request synchronizer and the acknowledge level are kept through a core reset, so that an
  // access carried out before it is acknowledged once and never issued again. Both follow the
  // request level, which the management reset clears, and access_done, which the core reset clears.
  sq_sync u_request_sync (
    .clock(core_clock),
    .reset(1'b0),
    .data_in(request_level),
    .data_out(request_synced)
  );

  always_ff @(posedge core_clock) begin
    acknowledge_level <= access_done | (acknowledge_level & request_synced);
  end

  assign issue = request_synced & ~busy & ~acknowledge_level;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      access_valid <= issue;
      busy <= issue | (busy & ~access_done);
    end
  end

  always_ff @(posedge core_clock) begin
    if (issue) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  always_ff @(posedge core_clock) begin
    if (access_done) begin
      read_data_held <= access_read_data;
    end
  end

  // the checks wait for the first reset, since flops that start at random values can
  // break them before it
  bit reset_applied = 1'b0;

  always_ff @(posedge core_clock) begin
    if (core_reset)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge core_clock) begin
    if (reset_applied && !core_reset) begin
      assert (!(access_done && !busy))
        else $error("sq_bridge: register completion without an access");
    end
  end

endmodule
