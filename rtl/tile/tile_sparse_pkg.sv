// Functions shared by the sparse pair queue and the gather unit.
package tile_sparse_pkg;

  // Population count of a 16-position block, as a tree of pair sums
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [1:0] two [0:7];
    logic [2:0] four [0:3];
    logic [3:0] eight [0:1];
    for (int i = 0; i < 8; i++) begin
      two[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      four[i] = 3'(two[2*i]) + 3'(two[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      eight[i] = 4'(four[2*i]) + 4'(four[2*i+1]);
    end
    return 5'(eight[0]) + 5'(eight[1]);
  endfunction

endpackage
