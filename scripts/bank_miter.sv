// macro wrappers as bare pins, so that both banks read what the miter gives them
module sq_sram_256x128 (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule

module sq_sram_256x64 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module sq_sram_256x32 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule

// A macro samples its address only while enabled, so the address is compared only then.
`define MACRO_PINS_EQUAL(name) ( \
  reference.name.enable == bank.name.enable \
  && reference.name.write == bank.name.write \
  && reference.name.write_data == bank.name.write_data \
  && (!bank.name.enable || reference.name.address == bank.name.address))

module sq_bank_miter (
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

  input  logic [127:0] data0_read,
  input  logic [127:0] data1_read,
  input  logic [127:0] data2_read,
  input  logic [127:0] data3_read,
  input  logic [63:0]  enables_read,
  input  logic [31:0]  record_read,

  output logic         issue_allowed,
  output logic         ports_equal,
  output logic [5:0]   macros_equal,
  output logic         equal
);

  logic [511:0] reference_capture;
  logic         reference_record_valid;
  logic [31:0]  reference_record;
  logic         reference_merge_valid;
  logic         reference_merge_complete;
  logic         reference_busy;

  logic [511:0] bank_capture;
  logic         bank_record_valid;
  logic [31:0]  bank_record;
  logic         bank_merge_valid;
  logic         bank_merge_complete;
  logic         bank_busy;

  sq_bank_reference reference (
    .clock(clock), .reset(reset), .test_enable(test_enable),
    .write_issue(write_issue), .write_full(write_full), .write_merging(write_merging),
    .write_address(write_address), .write_line(write_line), .write_enables(write_enables),
    .write_record(write_record),
    .grant_issue(grant_issue), .grant_address(grant_address),
    .dispatch_issue(dispatch_issue), .dispatch_address(dispatch_address),
    .capture(reference_capture), .record_valid(reference_record_valid), .record(reference_record),
    .merge_valid(reference_merge_valid), .merge_complete(reference_merge_complete), .busy(reference_busy)
  );

  sq_bank bank (
    .clock(clock), .reset(reset), .test_enable(test_enable),
    .write_issue(write_issue), .write_full(write_full), .write_merging(write_merging),
    .write_address(write_address), .write_line(write_line), .write_enables(write_enables),
    .write_record(write_record),
    .grant_issue(grant_issue), .grant_address(grant_address),
    .dispatch_issue(dispatch_issue), .dispatch_address(dispatch_address),
    .capture(bank_capture), .record_valid(bank_record_valid), .record(bank_record),
    .merge_valid(bank_merge_valid), .merge_complete(bank_merge_complete), .busy(bank_busy)
  );

  // read data, common to both
  assign reference.u_data0.read_data = data0_read;
  assign reference.u_data1.read_data = data1_read;
  assign reference.u_data2.read_data = data2_read;
  assign reference.u_data3.read_data = data3_read;
  assign reference.u_enables.read_data = enables_read;
  assign reference.u_record.read_data = record_read;

  assign bank.u_data0.read_data = data0_read;
  assign bank.u_data1.read_data = data1_read;
  assign bank.u_data2.read_data = data2_read;
  assign bank.u_data3.read_data = data3_read;
  assign bank.u_enables.read_data = enables_read;
  assign bank.u_record.read_data = record_read;

  // the home engine issues nothing in a merging write's read cycle (the bank's sources assertion)
  assign issue_allowed = !(bank.merge_read && (write_issue || grant_issue || dispatch_issue));

  // comparison
  assign ports_equal = reference_capture == bank_capture
                    && reference_record_valid == bank_record_valid
                    && reference_record == bank_record
                    && reference_merge_valid == bank_merge_valid
                    && reference_merge_complete == bank_merge_complete
                    && reference_busy == bank_busy;

  assign macros_equal[0] = `MACRO_PINS_EQUAL(u_data0);
  assign macros_equal[1] = `MACRO_PINS_EQUAL(u_data1);
  assign macros_equal[2] = `MACRO_PINS_EQUAL(u_data2);
  assign macros_equal[3] = `MACRO_PINS_EQUAL(u_data3);
  assign macros_equal[4] = `MACRO_PINS_EQUAL(u_enables);
  assign macros_equal[5] = `MACRO_PINS_EQUAL(u_record);

  assign equal = ports_equal && &macros_equal;

endmodule
