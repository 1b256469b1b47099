module chest_sram_cov #(
  parameter int N_REQ = 1,
  parameter string NAME = "cov"
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [N_REQ-1:0]       req,
  input  logic [N_REQ-1:0]       we,
  input  logic [N_REQ-1:0][6:0]  addr,
  input  logic [N_REQ-1:0][63:0] wdata,
  output logic [63:0]            rdata
);

  logic ce;
  logic write;
  logic [6:0] addr_sel;
  logic [63:0] wdata_sel;

  // one-hot request select
  assign ce = |req;

  always_comb begin
    write = 1'b0;
    addr_sel = '0;
    wdata_sel = '0;
    for (int i = 0; i < N_REQ; i++) begin
      write = write | (req[i] & we[i]);
      addr_sel = addr_sel | (addr[i] & {7{req[i]}});
      wdata_sel = wdata_sel | (wdata[i] & {64{req[i]}});
    end
  end

  // two requests in one cycle are a schedule fault, as the macro has one port
  // (the test is written out as at most one bit set, since not every front end has $onehot0)
  always @(posedge clk) begin
    if (!rst) begin
      assert ((req & (req - 1'b1)) == '0)
      else $error("%s bank %m: more than one access in a cycle (req %b)", NAME, req);
    end
  end

  fakeram7_128x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr_sel),
    .we_in(write),
    .wd_in(wdata_sel),
    .clk(clk),
    .ce_in(ce)
  );

endmodule
