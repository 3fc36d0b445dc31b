// Lowest set bit of a vector, found by a tree of two-input stages
module zmc_slice_first_one #(
    parameter WIDTH = 256,
    parameter INDEX_BITS = 8
) (
    input  wire [WIDTH-1:0]      vector,
    output wire                  found,
    output wire [INDEX_BITS-1:0] index
);

    // Heap order: node n has children 2n and 2n+1, leaves sit at WIDTH + bit.
    wire [2*WIDTH-1:1]            node_found;
    wire [2*WIDTH*INDEX_BITS-1:0] node_index;

    genvar n;

    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : g_leaf
            assign node_found[WIDTH+n] = vector[n];
            assign node_index[(WIDTH+n)*INDEX_BITS +: INDEX_BITS] = n;
        end
        for (n = 1; n < WIDTH; n = n + 1) begin : g_node
            assign node_found[n] = node_found[2*n] | node_found[2*n+1];
            assign node_index[n*INDEX_BITS +: INDEX_BITS] = node_found[2*n] ? node_index[2*n*INDEX_BITS +: INDEX_BITS]
                                                                            : node_index[(2*n+1)*INDEX_BITS +: INDEX_BITS];
        end
    endgenerate

    assign node_index[INDEX_BITS-1:0] = {INDEX_BITS{1'b0}};
    assign found = node_found[1];
    assign index = node_index[INDEX_BITS +: INDEX_BITS];

endmodule
