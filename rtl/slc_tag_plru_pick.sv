module slc_tag_plru_pick (
  input  logic [14:0] tree,
  input  logic [15:0] held,
  output logic [3:0]  way
);

  // a node points right when its bit is set, and turns away from a subtree whose ways are all held
  logic [7:0]  full_pair;
  logic [3:0]  full_quad;
  logic [1:0]  full_half;
  logic [14:0] right;
  logic [15:0] onehot;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      full_pair[i] = held[2*i] && held[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      full_quad[i] = full_pair[2*i] && full_pair[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      full_half[i] = full_quad[2*i] && full_quad[2*i+1];
    end

    right[0] = full_half[0] || (!full_half[1] && tree[0]);
    for (int i = 0; i < 2; i++) begin
      right[1+i] = full_quad[2*i] || (!full_quad[2*i+1] && tree[1+i]);
    end
    for (int i = 0; i < 4; i++) begin
      right[3+i] = full_pair[2*i] || (!full_pair[2*i+1] && tree[3+i]);
    end
    for (int i = 0; i < 8; i++) begin
      right[7+i] = held[2*i] || (!held[2*i+1] && tree[7+i]);
    end

    // every node decides at once, and the way is the leaf whose whole path agrees
    for (int w = 0; w < 16; w++) begin
      onehot[w] = (right[0] == w[3]) && (right[1 + w/8] == w[2]) && (right[3 + w/4] == w[1]) && (right[7 + w/2] == w[0]);
    end

    way = '0;
    for (int w = 0; w < 16; w++) begin
      if (onehot[w]) begin
        way = way | 4'(w);
      end
    end
  end

endmodule
