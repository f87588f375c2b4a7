module vjet_vt_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic        push_none,
  input  logic [11:0] push_time,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_none,
  output logic [11:0] head_time
);

  logic [2:0]  count;
  logic [12:0] entry [4];
  logic        full;
  logic        accept;
  logic        refill;
  logic [31:0] overflow;
  logic [2:0]  count_after_pop;

  // Strobes that find the queue full, which only happens outside the input contract, are counted and queued
  // later as absent vertex times, so the tile still ends one event for each strobe. The count is as wide as
  // the status counters, so that no burst, however long, wraps it.
  assign full = count == 3'd4 && !pop;
  assign accept = push && !full && overflow == 32'd0;
  assign refill = !full && overflow != 32'd0;
  assign count_after_pop = count - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      overflow <= 32'd0;
    end else begin
      count <= count_after_pop + 3'(accept || refill);
      overflow <= overflow + 32'(push && !accept) - 32'(refill);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if ((accept || refill) && count_after_pop == 3'(i)) begin
        entry[i] <= refill ? 13'h1000 : {push_none, push_time};
      end else if (pop && i < 3) begin
        entry[i] <= entry[(i + 1) % 4];
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_none = entry[0][12];
  assign head_time = entry[0][11:0];

endmodule
