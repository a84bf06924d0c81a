// Crossbar from the bank read registers to the partitions' even and odd slab ports.
module slab_crossbar (
  input  logic [7:0]            read_valid,
  input  logic [7:0][1:0]       read_partition,
  input  logic [7:0][63:0]      read_data,
  output logic [3:0][1:0]       response_valid,
  output logic [3:0][1:0][63:0] response_data
);

  // BANK SELECT
  // Each port is served by the four banks of its parity, and at most one of them holds a word tagged for it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        response_valid[p][k] = 1'b0;
        response_data[p][k]  = 64'd0;
        for (int g = 0; g < 4; g++) begin
          if (read_valid[2 * g + k] && (read_partition[2 * g + k] == 2'(p))) begin
            response_valid[p][k] = 1'b1;
            response_data[p][k]  = response_data[p][k] | read_data[2 * g + k];
          end
        end
      end
    end
  end

endmodule
