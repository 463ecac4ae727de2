module slc_tag_victim (
  input  logic [15:0] valid,
  input  logic [15:0] held,
  input  logic [3:0]  plru_way,
  input  logic [15:0] dirty,
  output logic [3:0]  way,
  output logic [15:0] onehot,
  output logic        dirty_victim
);

  logic [15:0] free;
  logic [15:0] first_free;
  logic [15:0] taken;
  logic        empty;

  assign free = ~valid & ~held;

  // first free way as a one-hot vector
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < 16; w++) begin
      taken[w] = seen;
      seen = seen || free[w];
    end
  end

  assign first_free = free & ~taken;
  assign empty = |free;
  assign onehot = empty ? first_free : 16'd1 << plru_way;

  always_comb begin
    way = '0;
    for (int w = 0; w < 16; w++) begin
      if (onehot[w]) begin
        way = way | 4'(w);
      end
    end
  end

  assign dirty_victim = |(onehot & valid & dirty);

endmodule
