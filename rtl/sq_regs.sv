module sq_regs (
  input  logic         clock,
  input  logic         reset,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  output logic [45:15] window_base,
  output logic [63:0]  queue_enable,
  input  logic         tracker_full,
  input  logic         recall_pending,
  input  logic [1:0]   window_error,
  input  logic         discarded_write,
  input  logic [2:0]   protocol_error,
  input  logic         dispatched
);

  localparam logic [31:0] IDENTIFIER = 32'h5351_0001;

  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] WINDOW_BASE_LO_WORD = 14'h0002;
  localparam logic [13:0] WINDOW_BASE_HI_WORD = 14'h0003;
  localparam logic [13:0] QUEUE_ENABLE_LO_WORD = 14'h0004;
  localparam logic [13:0] QUEUE_ENABLE_HI_WORD = 14'h0005;
  localparam logic [13:0] STATUS_WORD = 14'h0006;
  localparam logic [13:0] WINDOW_ERRORS_WORD = 14'h0008;
  localparam logic [13:0] DISCARDED_WRITES_WORD = 14'h0009;
  localparam logic [13:0] PROTOCOL_ERRORS_WORD = 14'h000A;
  localparam logic [13:0] DISPATCH_COUNT_WORD = 14'h000B;

  logic [13:0] word;
  logic        write_access;

  assign word = access_address[15:2];
  assign write_access = access_valid & access_write;

  // configuration
  always_ff @(posedge clock) begin
    if (reset) begin
      window_base <= '0;
      queue_enable <= '1;
    end else if (write_access) begin
      if (word == WINDOW_BASE_LO_WORD) begin
        window_base[31:15] <= access_write_data[31:15];
      end
      if (word == WINDOW_BASE_HI_WORD) begin
        window_base[45:32] <= access_write_data[13:0];
      end
      if (word == QUEUE_ENABLE_LO_WORD) begin
        queue_enable[31:0] <= access_write_data;
      end
      if (word == QUEUE_ENABLE_HI_WORD) begin
        queue_enable[63:32] <= access_write_data;
      end
    end
  end

  // event counts
  logic [1:0]  window_increment;
  logic [1:0]  protocol_increment;
  logic        clear_window_errors;
  logic        clear_discarded_writes;
  logic        clear_protocol_errors;
  logic        clear_dispatch_count;
  logic [15:0] window_errors;
  logic [15:0] discarded_writes;
  logic [15:0] protocol_errors;
  logic [31:0] dispatch_count;
  logic [16:0] window_sum;
  logic [16:0] discarded_sum;
  logic [16:0] protocol_sum;

  // the events come from late decode decisions, so they are counted one cycle later
  logic [1:0] window_event;
  logic       discarded_event;
  logic [2:0] protocol_event;

  always_ff @(posedge clock) begin
    if (reset) begin
      window_event <= '0;
      discarded_event <= 1'b0;
      protocol_event <= '0;
    end else begin
      window_event <= window_error;
      discarded_event <= discarded_write;
      protocol_event <= protocol_error;
    end
  end

  assign window_increment = {1'b0, window_event[0]} + {1'b0, window_event[1]};
  assign protocol_increment = {1'b0, protocol_event[0]} + {1'b0, protocol_event[1]} + {1'b0, protocol_event[2]};

  assign clear_window_errors = write_access & (word == WINDOW_ERRORS_WORD);
  assign clear_discarded_writes = write_access & (word == DISCARDED_WRITES_WORD);
  assign clear_protocol_errors = write_access & (word == PROTOCOL_ERRORS_WORD);
  assign clear_dispatch_count = write_access & (word == DISPATCH_COUNT_WORD);

  assign window_sum = {1'b0, window_errors} + {15'b0, window_increment};
  assign discarded_sum = {1'b0, discarded_writes} + {16'b0, discarded_event};
  assign protocol_sum = {1'b0, protocol_errors} + {15'b0, protocol_increment};

  // a clear written in the cycle of an event wins, and the event is not counted
  always_ff @(posedge clock) begin
    if (reset) begin
      window_errors <= '0;
    end else if (clear_window_errors) begin
      window_errors <= '0;
    end else if (window_increment != 2'd0) begin
      window_errors <= window_sum[16] ? 16'hFFFF : window_sum[15:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      discarded_writes <= '0;
    end else if (clear_discarded_writes) begin
      discarded_writes <= '0;
    end else if (discarded_event) begin
      discarded_writes <= discarded_sum[16] ? 16'hFFFF : discarded_sum[15:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      protocol_errors <= '0;
    end else if (clear_protocol_errors) begin
      protocol_errors <= '0;
    end else if (protocol_increment != 2'd0) begin
      protocol_errors <= protocol_sum[16] ? 16'hFFFF : protocol_sum[15:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dispatch_count <= '0;
    end else if (clear_dispatch_count) begin
      dispatch_count <= '0;
    end else if (dispatched) begin
      dispatch_count <= dispatch_count + 32'd1;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ID_WORD: read_value = IDENTIFIER;
      WINDOW_BASE_LO_WORD: read_value = {window_base[31:15], 15'b0};
      WINDOW_BASE_HI_WORD: read_value = {18'b0, window_base[45:32]};
      QUEUE_ENABLE_LO_WORD: read_value = queue_enable[31:0];
      QUEUE_ENABLE_HI_WORD: read_value = queue_enable[63:32];
      STATUS_WORD: read_value = {30'b0, recall_pending, tracker_full};
      WINDOW_ERRORS_WORD: read_value = {16'b0, window_errors};
      DISCARDED_WRITES_WORD: read_value = {16'b0, discarded_writes};
      PROTOCOL_ERRORS_WORD: read_value = {16'b0, protocol_errors};
      DISPATCH_COUNT_WORD: read_value = dispatch_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (access_valid) begin
      access_read_data <= access_write ? 32'd0 : read_value;
    end
  end

  // the bridge issues one access and waits for its completion
  // The check waits for the first reset, because flops that start at random values can show
  // two accesses in a row before the reset synchronizer has passed the pin on.
  bit reset_applied = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset_applied && !reset) begin
      assert (!(access_valid && access_done))
        else $error("sq_regs: access issued in the cycle after another");
    end
  end

endmodule
