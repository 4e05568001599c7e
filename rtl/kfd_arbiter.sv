module kfd_arbiter #(
  parameter int REQUESTERS = 4,
  parameter int INDEX_BITS = (REQUESTERS > 1) ? $clog2(REQUESTERS) : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [REQUESTERS-1:0]   request,
  input  logic                    advance,
  output logic                    grant_valid,
  output logic [INDEX_BITS-1:0]   grant_index
);

  logic [INDEX_BITS-1:0] last_index;

  // round robin, starting after the last requester served
  always_comb begin
    grant_index = last_index;
    for (int offset = REQUESTERS; offset >= 1; offset--) begin
      if (request[(int'(last_index) + offset) % REQUESTERS])
        grant_index = INDEX_BITS'((int'(last_index) + offset) % REQUESTERS);
    end
  end

  assign grant_valid = |request;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_index <= INDEX_BITS'(REQUESTERS - 1);
    else if (advance)
      last_index <= grant_index;
  end

endmodule
