module sq_bank (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         write_issue,
  input  logic         write_full,
  input  logic         write_merging,
  input  logic [7:0]   write_address,
  input  logic [511:0] write_line,
  input  logic [63:0]  write_enables,
  input  logic [31:0]  write_record,

  input  logic         grant_issue,
  input  logic [7:0]   grant_address,
  input  logic         dispatch_issue,
  input  logic [7:0]   dispatch_address,

  output logic [511:0] capture,
  output logic         record_valid,
  output logic [31:0]  record,
  output logic         merge_valid,
  output logic         merge_complete,
  output logic         busy
);

  // access registers
  // A merging write reads in its first bank cycle and writes in the second, so the second
  // access is started here from the first without a new issue.
  logic [3:0]  data_enable;
  logic        data_write;
  logic        enables_enable;
  logic        enables_write;
  logic        record_enable;
  logic        record_write;
  logic [7:0]  address;
  logic        access_write;
  logic        access_grant;
  logic        access_dispatch;
  logic        merge_read;
  logic        merge_phase;
  logic        capture_grant;
  logic        capture_dispatch;

  logic [3:0]  issue_touched;
  logic        issue_partial;

  always_comb begin
    for (int k = 0; k < 4; k++)
      issue_touched[k] = |write_enables[16*k +: 16];
  end

  assign issue_partial = write_issue && !write_full;

  // write registers
  logic [511:0] line;
  logic [63:0]  byte_enables;
  logic [31:0]  record_data;
  logic [3:0]   touched;

  always_ff @(posedge clock) begin
    if (write_issue) begin
      line <= write_line;
      byte_enables <= write_enables;
      record_data <= write_record;
      touched <= issue_touched;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      data_enable <= '0;
      data_write <= 1'b0;
      enables_enable <= 1'b0;
      enables_write <= 1'b0;
      record_enable <= 1'b0;
      record_write <= 1'b0;
      access_write <= 1'b0;
      access_grant <= 1'b0;
      access_dispatch <= 1'b0;
      merge_read <= 1'b0;
      merge_phase <= 1'b0;
      capture_grant <= 1'b0;
      capture_dispatch <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++)
        data_enable[k] <= (write_issue && (write_full || issue_touched[k])) || (merge_read && touched[k]) || grant_issue || dispatch_issue;
      data_write <= (write_issue && !write_merging) || merge_read;
      enables_enable <= issue_partial || merge_read || grant_issue;
      enables_write <= (issue_partial && !write_merging) || merge_read;
      record_enable <= (write_issue && write_full) || merge_read || dispatch_issue;
      record_write <= (write_issue && write_full) || merge_read;
      access_write <= write_issue;
      access_grant <= grant_issue;
      access_dispatch <= dispatch_issue;
      merge_read <= write_issue && write_merging;
      merge_phase <= merge_read;
      capture_grant <= access_grant;
      capture_dispatch <= access_dispatch;
    end
  end

  // The address loads in every cycle but a merging write's read cycle, whose write reuses it.
  // Loading without an issue keeps the dispatch pick out of the enable of this register's gate.
  always_ff @(posedge clock) begin
    if (!merge_read) begin
      if (write_issue)
        address <= write_address;
      else if (grant_issue)
        address <= grant_address;
      else
        address <= dispatch_address;
    end
  end

  // macros
  logic [511:0] read_line;
  logic [63:0]  read_enables;
  logic [31:0]  read_record;
  logic [511:0] merged_line;
  logic [63:0]  merged_enables;

  // a first write takes its bytes as they come, a merging write keeps the old bytes it does not enable
  always_comb begin
    for (int i = 0; i < 64; i++)
      merged_line[8*i +: 8] = (byte_enables[i] || !merge_phase) ? line[8*i +: 8] : read_line[8*i +: 8];
  end

  assign merged_enables = byte_enables | (merge_phase ? read_enables : 64'd0);

  sq_sram_256x128 u_data0 (
    .clock(clock), .test_enable(test_enable), .enable(data_enable[0]), .write(data_write),
    .address(address), .write_data(merged_line[127:0]), .read_data(read_line[127:0])
  );
  sq_sram_256x128 u_data1 (
    .clock(clock), .test_enable(test_enable), .enable(data_enable[1]), .write(data_write),
    .address(address), .write_data(merged_line[255:128]), .read_data(read_line[255:128])
  );
  sq_sram_256x128 u_data2 (
    .clock(clock), .test_enable(test_enable), .enable(data_enable[2]), .write(data_write),
    .address(address), .write_data(merged_line[383:256]), .read_data(read_line[383:256])
  );
  sq_sram_256x128 u_data3 (
    .clock(clock), .test_enable(test_enable), .enable(data_enable[3]), .write(data_write),
    .address(address), .write_data(merged_line[511:384]), .read_data(read_line[511:384])
  );
  sq_sram_256x64 u_enables (
    .clock(clock), .test_enable(test_enable), .enable(enables_enable), .write(enables_write),
    .address(address), .write_data(merged_enables), .read_data(read_enables)
  );
  sq_sram_256x32 u_record (
    .clock(clock), .test_enable(test_enable), .enable(record_enable), .write(record_write),
    .address(address), .write_data(record_data), .read_data(read_record)
  );

  // read capture
  logic [511:0] grant_line;

  always_comb begin
    for (int i = 0; i < 64; i++)
      grant_line[8*i +: 8] = read_enables[i] ? read_line[8*i +: 8] : 8'd0;
  end

  always_ff @(posedge clock) begin
    if (capture_grant)
      capture <= grant_line;
    else if (capture_dispatch)
      capture <= read_line;
  end

  assign record_valid = capture_dispatch;
  assign record = read_record;
  assign merge_valid = merge_phase;
  assign merge_complete = &merged_enables;

  assign busy = access_write || access_grant || access_dispatch || merge_read || merge_phase
             || capture_grant || capture_dispatch;

  // one access per bank cycle, and a macro is enabled only for an access
  logic [2:0] sources;

  assign sources = 3'(write_issue) + 3'(merge_read) + 3'(grant_issue) + 3'(dispatch_issue);

  // the checks wait for the first reset, since flops that start at random values can
  // break them before it
  bit reset_applied = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_applied <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset_applied && !reset) begin
      assert (sources <= 3'd1);
      assert (!((|data_enable || enables_enable || record_enable) && !(access_write || merge_phase || access_grant || access_dispatch)));
      assert (!(access_write && !(|data_enable) && !enables_enable));
      assert (!(merge_phase && !(enables_enable && enables_write && record_enable && record_write)));
    end
  end

endmodule
