module sq_complete (
  input  logic         clock,
  input  logic         reset,

  input  logic [511:0] complete,
  input  logic [511:0] recall,
  input  logic [63:0]  advance,

  output logic [63:0]  ready,
  output logic [63:0]  next_ready,
  output logic [191:0] head
);

  always_ff @(posedge clock) begin
    for (int q = 0; q < 64; q++) begin
      if (reset)
        head[3*q +: 3] <= 3'd0;
      else if (advance[q])
        head[3*q +: 3] <= head[3*q +: 3] + 3'd1;
    end
  end

  // head slot of queue q is {q, head[q]}
  logic [191:0] next_head;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      next_head[3*q +: 3] = head[3*q +: 3] + 3'd1;
      ready[q] = complete[8*q + 32'(head[3*q +: 3])] && !recall[8*q + 32'(head[3*q +: 3])];
      next_ready[q] = complete[8*q + 32'(next_head[3*q +: 3])] && !recall[8*q + 32'(next_head[3*q +: 3])];
    end
  end

endmodule
