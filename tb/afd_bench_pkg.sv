// Stimulus helpers shared by the slice and top testbenches.
package afd_bench_pkg;

  import afd_pkg::ROWS;
  import afd_model_pkg::*;

  // Stimulus comes from this generator alone, so a run repeats whatever seed the
  // simulator gives $urandom.
  class bench_random;
    logic [63:0] counter;

    function new(input longint unsigned seed);
      counter = 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    endfunction

    function logic [31:0] next();
      counter = counter + 1;
      return 32'(mix64(counter) >> 32);
    endfunction

    function logic [63:0] next64();
      counter = counter + 1;
      return mix64(counter);
    endfunction

    function int unsigned below(input int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // A case that needs drops moves a queue of class 7, which is never dropped,
  // to class 6.
  function automatic logic [5:0] dropping_queue(input logic [5:0] queue);
    return droppable(queue) ? queue : {queue[5:3], 3'd6};
  endfunction

  // ROW REDUCTION
  // Brings the mask rows to reduced echelon form over GF(2), carrying the
  // target bits along, and returns the rank with the pivot column of each row.
  function automatic int reduce_masks(inout logic [63:0] matrix [ROWS*10], inout bit target [ROWS*10],
                                      output int pivot [ROWS*10]);
    int rank;
    rank = 0;
    for (int column = 0; column < 64; column++) begin
      int found;
      found = -1;
      for (int i = rank; i < ROWS * 10; i++) begin
        if (found < 0 && matrix[i][column]) found = i;
      end
      if (found >= 0) begin
        logic [63:0] swap_row;
        bit swap_bit;
        swap_row = matrix[found];
        matrix[found] = matrix[rank];
        matrix[rank] = swap_row;
        swap_bit = target[found];
        target[found] = target[rank];
        target[rank] = swap_bit;
        for (int i = 0; i < ROWS * 10; i++) begin
          if (i != rank && matrix[i][column]) begin
            matrix[i] = matrix[i] ^ matrix[rank];
            target[i] = target[i] ^ target[rank];
          end
        end
        pivot[rank] = column;
        rank++;
      end
    end
    return rank;
  endfunction

  // SIGNATURES BY INDEX
  // The row hashes are linear over GF(2), so a signature with a chosen index in
  // every row is found by elimination, starting from a random base.
  function automatic logic [63:0] signature_for(input logic [ROWS-1:0][9:0] indices, input logic [63:0] base,
                                                output bit solved);
    logic [63:0] matrix [ROWS*10];
    bit target [ROWS*10];
    int pivot [ROWS*10];
    int rank;
    logic [63:0] delta;
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < 10; b++) begin
        matrix[r*10+b] = row_mask(r, b);
        target[r*10+b] = indices[r][b] ^ (^(base & row_mask(r, b)));
      end
    end
    rank = reduce_masks(matrix, target, pivot);
    solved = 1'b1;
    for (int i = rank; i < ROWS * 10; i++) begin
      if (target[i]) solved = 1'b0;
    end
    delta = '0;
    for (int i = 0; i < rank; i++) begin
      delta[pivot[i]] = target[i];
    end
    return base ^ delta;
  endfunction

  function automatic logic [ROWS-1:0][9:0] indices_of(input logic [63:0] sig);
    logic [ROWS-1:0][9:0] indices;
    for (int r = 0; r < ROWS; r++) begin
      indices[r] = row_index(r, sig);
    end
    return indices;
  endfunction

endpackage
