module slc_sram_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data,
  input  logic [3:0]   retention
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // retention is sampled at the access edge, so a group whose request fell at that same edge also fails
  retention_awake : assert property (@(posedge clk) disable iff (!rst_n) !(enable && retention[row[7:6]]));

endmodule
