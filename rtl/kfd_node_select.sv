module kfd_node_select
  import kfd_pkg::*;
(
  input  logic [NODES_PER_TREE*NODE_BITS-1:0] node_word,
  input  logic [2:0]                          node_index,
  output logic [NODE_BITS-1:0]                node
);

  always_comb begin
    node = '0;
    for (int index = 0; index < NODES_PER_TREE; index++) begin
      if (node_index == 3'(index))
        node = node_word[index*NODE_BITS +: NODE_BITS];
    end
  end

endmodule
