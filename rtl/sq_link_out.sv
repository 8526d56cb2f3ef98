module sq_link_out (
  input  logic         clock,
  input  logic         gated_clock,
  input  logic         reset,

  input  logic         ndr_reserve,
  input  logic         ndr_release,
  input  logic         ndr_push,
  input  logic [47:0]  ndr_message,
  output logic         ndr_room,
  input  logic         drs_reserve,
  input  logic         drs_release,
  input  logic         drs_push,
  input  logic [559:0] drs_message,
  output logic         drs_room,
  output logic         drs_queued,
  input  logic         bisnp_reserve,
  input  logic         bisnp_release,
  input  logic         bisnp_push,
  input  logic [79:0]  bisnp_message,
  output logic         bisnp_room,

  output logic         s2m_ndr_valid,
  output logic [47:0]  s2m_ndr_data,
  input  logic         s2m_ndr_credit,
  output logic         s2m_drs_valid,
  output logic [559:0] s2m_drs_data,
  input  logic         s2m_drs_credit,
  output logic         s2m_bisnp_valid,
  output logic [79:0]  s2m_bisnp_data,
  input  logic         s2m_bisnp_credit,

  output logic         busy
);

  // credit counters, ungated
  logic       ndr_credit_in;
  logic       drs_credit_in;
  logic       bisnp_credit_in;
  logic [5:0] ndr_credits;
  logic [5:0] drs_credits;
  logic [5:0] bisnp_credits;
  logic       ndr_send;
  logic       drs_send;
  logic       bisnp_send;

  always_ff @(posedge clock) begin
    if (reset) begin
      ndr_credit_in <= 1'b0;
      drs_credit_in <= 1'b0;
      bisnp_credit_in <= 1'b0;
    end else begin
      ndr_credit_in <= s2m_ndr_credit;
      drs_credit_in <= s2m_drs_credit;
      bisnp_credit_in <= s2m_bisnp_credit;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ndr_credits <= '0;
      drs_credits <= '0;
      bisnp_credits <= '0;
    end else begin
      if (ndr_credit_in && !ndr_send && ndr_credits != 6'd63)
        ndr_credits <= ndr_credits + 6'd1;
      else if (!ndr_credit_in && ndr_send)
        ndr_credits <= ndr_credits - 6'd1;
      if (drs_credit_in && !drs_send && drs_credits != 6'd63)
        drs_credits <= drs_credits + 6'd1;
      else if (!drs_credit_in && drs_send)
        drs_credits <= drs_credits - 6'd1;
      if (bisnp_credit_in && !bisnp_send && bisnp_credits != 6'd63)
        bisnp_credits <= bisnp_credits + 6'd1;
      else if (!bisnp_credit_in && bisnp_send)
        bisnp_credits <= bisnp_credits - 6'd1;
    end
  end

  // free places, ungated
  // A place is taken at reservation and given back when its message leaves for the port
  // register, or when the reservation is returned unused.
  logic [2:0] ndr_places;
  logic [2:0] drs_places;
  logic [2:0] bisnp_places;
  logic [2:0] ndr_places_given;
  logic [2:0] drs_places_given;
  logic [2:0] bisnp_places_given;

  // the reservations come late, so they only select between two sums
  assign ndr_places_given = ndr_places + 3'(ndr_send) + 3'(ndr_release);
  assign drs_places_given = drs_places + 3'(drs_send) + 3'(drs_release);
  assign bisnp_places_given = bisnp_places + 3'(bisnp_send) + 3'(bisnp_release);

  always_ff @(posedge clock) begin
    if (reset) begin
      ndr_places <= 3'd4;
      drs_places <= 3'd4;
      bisnp_places <= 3'd4;
    end else begin
      ndr_places <= ndr_reserve ? ndr_places_given - 3'd1 : ndr_places_given;
      drs_places <= drs_reserve ? drs_places_given - 3'd1 : drs_places_given;
      bisnp_places <= bisnp_reserve ? bisnp_places_given - 3'd1 : bisnp_places_given;
    end
  end

  // a place that leaves in this cycle can be reserved again in this cycle
  assign ndr_room = ndr_places != 3'd0 || ndr_send;
  assign drs_room = drs_places != 3'd0 || drs_send;
  assign bisnp_room = bisnp_places != 3'd0;

  // queues
  // The queues are packed vectors, not memories. Synthesis drops the constant lanes of a
  // memory and renumbers the rest, so its flop names would no longer match the RTL bits.
  // The opcode and reserved fields are the same in every message and go straight to the
  // ports, so those bits of an entry are never written.
  logic [3:0][47:0]  ndr_queue;
  logic [3:0][559:0] drs_queue;
  logic [3:0][79:0]  bisnp_queue;
  logic [2:0]   ndr_write_pointer;
  logic [2:0]   ndr_read_pointer;
  logic [2:0]   drs_write_pointer;
  logic [2:0]   drs_read_pointer;
  logic [2:0]   bisnp_write_pointer;
  logic [2:0]   bisnp_read_pointer;
  logic         ndr_empty;
  logic         drs_empty;
  logic         bisnp_empty;

  assign ndr_empty = ndr_write_pointer == ndr_read_pointer;
  assign drs_empty = drs_write_pointer == drs_read_pointer;
  assign bisnp_empty = bisnp_write_pointer == bisnp_read_pointer;
  assign drs_queued = !drs_empty;

  assign ndr_send = ndr_credits != 6'd0 && (!ndr_empty || ndr_push);
  assign drs_send = drs_credits != 6'd0 && (!drs_empty || drs_push);
  assign bisnp_send = bisnp_credits != 6'd0 && (!bisnp_empty || bisnp_push);

  // Icarus cannot elaborate a part select after a variable index, so each entry is
  // written in a process of its own.
  for (genvar entry = 0; entry < 4; entry++) begin : queue_entry
    always_ff @(posedge gated_clock) begin
      if (ndr_push && ndr_write_pointer[1:0] == 2'(entry))
        ndr_queue[entry][25:0] <= ndr_message[25:0];
      if (drs_push && drs_write_pointer[1:0] == 2'(entry)) begin
        drs_queue[entry][536:516] <= drs_message[536:516];
        drs_queue[entry][511:0] <= drs_message[511:0];
      end
      if (bisnp_push && bisnp_write_pointer[1:0] == 2'(entry))
        bisnp_queue[entry][63:4] <= bisnp_message[63:4];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      ndr_write_pointer <= '0;
      ndr_read_pointer <= '0;
      drs_write_pointer <= '0;
      drs_read_pointer <= '0;
      bisnp_write_pointer <= '0;
      bisnp_read_pointer <= '0;
    end else begin
      if (ndr_push)
        ndr_write_pointer <= ndr_write_pointer + 3'd1;
      if (ndr_send)
        ndr_read_pointer <= ndr_read_pointer + 3'd1;
      if (drs_push)
        drs_write_pointer <= drs_write_pointer + 3'd1;
      if (drs_send)
        drs_read_pointer <= drs_read_pointer + 3'd1;
      if (bisnp_push)
        bisnp_write_pointer <= bisnp_write_pointer + 3'd1;
      if (bisnp_send)
        bisnp_read_pointer <= bisnp_read_pointer + 3'd1;
    end
  end

  // port registers
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      s2m_ndr_valid <= 1'b0;
      s2m_drs_valid <= 1'b0;
      s2m_bisnp_valid <= 1'b0;
    end else begin
      s2m_ndr_valid <= ndr_send;
      s2m_drs_valid <= drs_send;
      s2m_bisnp_valid <= bisnp_send;
    end
  end

  logic [47:0]  ndr_next;
  logic [559:0] drs_next;
  logic [79:0]  bisnp_next;

  assign ndr_next = ndr_empty ? ndr_message : ndr_queue[ndr_read_pointer[1:0]];
  assign drs_next = drs_empty ? drs_message : drs_queue[drs_read_pointer[1:0]];
  assign bisnp_next = bisnp_empty ? bisnp_message : bisnp_queue[bisnp_read_pointer[1:0]];

  always_ff @(posedge gated_clock) begin
    if (ndr_send)
      s2m_ndr_data[25:0] <= ndr_next[25:0];
    if (drs_send) begin
      s2m_drs_data[536:516] <= drs_next[536:516];
      s2m_drs_data[511:0] <= drs_next[511:0];
    end
    if (bisnp_send)
      s2m_bisnp_data[63:4] <= bisnp_next[63:4];
  end

  // fixed fields
  // The home agent drives these bits as constants, so they are not registered. Synthesis
  // removes a register that always loads the same value, and the netlist would then lack
  // a flop that the RTL has.
  assign s2m_ndr_data[47:26] = ndr_message[47:26];
  assign s2m_drs_data[559:537] = drs_message[559:537];
  assign s2m_drs_data[515:512] = drs_message[515:512];
  assign s2m_bisnp_data[79:64] = bisnp_message[79:64];
  assign s2m_bisnp_data[3:0] = bisnp_message[3:0];

  assign busy = ndr_places != 3'd4 || drs_places != 3'd4 || bisnp_places != 3'd4
             || s2m_ndr_valid || s2m_drs_valid || s2m_bisnp_valid;

  // the checks wait for the first reset, since flops that start at random values can
  // break them before it
  bit reset_applied = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset_applied && !reset) begin
      assert (!(ndr_reserve && !ndr_room));
      assert (!(drs_reserve && !drs_room));
      assert (!(bisnp_reserve && !bisnp_room));
      assert (ndr_places <= 3'd4);
      assert (drs_places <= 3'd4);
      assert (bisnp_places <= 3'd4);
    end
  end

endmodule
