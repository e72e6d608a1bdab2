// ============================================================================
// check_frames.sv    Segment frames and expected seeds for checks
// ============================================================================

package check_frames;

  typedef logic [63:0] frame_t [$];

  typedef struct {
    logic [10:0] id;
    logic        side;
    logic [15:0] frame;
  } seed_t;

  function automatic logic [63:0] make_segment(input int kappa, input int rho, input int phi,
                                               input int tanl, input int z);
    return {12'(kappa), 12'(rho), 14'(phi), 12'(tanl), 14'(z)};
  endfunction

  function automatic logic [7:0] bin_of(input logic [63:0] segment);
    return {!segment[63], segment[62:60], segment[39:36]};
  endfunction

  function automatic logic [7:0] partner_of(input logic [7:0] bin);
    return {~bin[7:4], bin[3:0] + 4'd8};
  endfunction

  function automatic logic [7:0] neighbor_of(input logic [7:0] bin, input logic side);
    return {~bin[7:4], bin[3:0] + (side ? 4'd9 : 4'd7)};
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Pairs that return half a turn later, a second seed on some partners,
  // random words, and a run of segments into one bin past its eight slots
  function automatic frame_t build_frame(input int pairs, input int noise, input int crowd);
    frame_t frame;
    for (int index = 0; index < pairs; index++) begin
      int kappa = $urandom_range(100, 2000) * (($urandom_range(0, 1) == 1) ? 1 : -1);
      int rho   = $urandom_range(0, 4095) - 2048;
      int phi   = $urandom_range(0, 16383);
      int tanl  = $urandom_range(0, 1000) - 500;
      int z     = $urandom_range(0, 8000) - 4000;
      frame.push_back(make_segment(kappa, rho, phi, tanl, z));
      frame.push_back(make_segment(-kappa + $urandom_range(0, 2), rho, (phi + 8192 + $urandom_range(0, 3)) % 16384,
                                   -tanl + $urandom_range(0, 2), z + $urandom_range(0, 4)));
      if ($urandom_range(0, 2) == 0)
        frame.push_back(make_segment(kappa, rho, phi, tanl, z + $urandom_range(0, 40) - 20));
    end
    for (int index = 0; index < noise; index++)
      frame.push_back({$urandom(), $urandom()});
    for (int index = 0; index < crowd; index++)
      frame.push_back(make_segment(-2048 + index, 17, 5000 + index, 3, 9));
    frame.shuffle();
    return frame;
  endfunction

  // Seeds leave in bin order, then slot order. A segment beyond a bin's
  // eighth slot is dropped. The result is the number of occupied bins.
  function automatic int add_seeds(input int number, input frame_t frame, ref seed_t seeds [$]);
    int occupied;
    logic [63:0] stored [256][8];
    int          count [256];
    for (int bin = 0; bin < 256; bin++)
      count[bin] = 0;
    foreach (frame[index]) begin
      int bin = int'(bin_of(frame[index]));
      if (count[bin] < 8) begin
        stored[bin][count[bin]] = frame[index];
        count[bin]++;
      end
    end
    occupied = 0;
    for (int bin = 0; bin < 256; bin++) begin
      occupied += int'(count[bin] != 0);
      for (int slot = 0; slot < count[bin]; slot++) begin
        seed_t seed;
        seed.id    = {8'(bin), 3'(slot)};
        seed.side  = stored[bin][slot][35];
        seed.frame = 16'(number);
        seeds.push_back(seed);
      end
    end
    return occupied;
  endfunction

endpackage
