package pke_stimulus;

  import pke_model::*;

  class pke_stimulus;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    // RANDOM NUMBERS
    // A generator of our own keeps every simulator on the same sequence for a seed.
    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction

    // CALIBRATION
    // Dark level near 100 counts with fixed-pattern spread, gain a shallow bowl across the array.
    function void realistic_calibration(pke_reference desired, int point);
      int bowl;
      for (int i = 0; i < PIXELS; i++) begin
        desired.dark[point][i] = 16'(80 + (i * 7) % 23 + range(0, 15) + point);
        bowl = ((i - 128) * (i - 128)) / 4;
        desired.gain[point][i] = 16'(12800 + bowl + range(0, 600));
      end
    endfunction

    // Dark 0 and gain 1.0 give n = 4r, so hand-made spectra fix n exactly.
    function void unity_calibration(pke_reference desired, int point, int dark_level = 0);
      for (int i = 0; i < PIXELS; i++) begin
        desired.dark[point][i] = 16'(dark_level);
        desired.gain[point][i] = 16'h4000;
      end
    endfunction

    // COEFFICIENTS
    function void realistic_coefficients(pke_reference desired, int point);
      for (int s = 0; s < SEGMENTS; s++)
        desired.set_coefficients(point, s, range(-8000, 8000), range(-40000, 40000), 500000 + range(-20000, 20000),
                                 -2000000 + 500000 * s + range(-1000, 1000), next());
    endfunction

    // SPECTRA
    function pke_spectrum background(int point, int level, int noise);
      pke_spectrum spectrum;
      spectrum = new(point);
      for (int i = 0; i < PIXELS; i++) spectrum.raw[i] = 12'(level + range(0, noise));
      return spectrum;
    endfunction

    // Lorentzian line, centre and width in quarter pixels.
    function void add_line(pke_spectrum spectrum, int centre, int amplitude, int width);
      int distance;
      int value;
      for (int i = 0; i < PIXELS; i++) begin
        distance = 4 * i - centre;
        value = spectrum.raw[i] + (amplitude * width * width) / (width * width + distance * distance);
        spectrum.raw[i] = value > 4095 ? 12'd4095 : 12'(value);
      end
    endfunction

    function pke_spectrum realistic_spectrum(pke_reference desired, int point, int lines);
      pke_spectrum spectrum;
      int centre;
      spectrum = new(point);
      for (int i = 0; i < PIXELS; i++) spectrum.raw[i] = 12'(desired.dark[point][i] + range(0, 24));
      for (int k = 0; k < lines; k++) begin
        centre = 4 * (8 + (k * 240) / lines) + range(0, 4 * (200 / lines));
        add_line(spectrum, centre, range(300, 3000), range(6, 16));
      end
      return spectrum;
    endfunction

    // Unity points take n/4 as the raw value.
    function void set_normalized(pke_spectrum spectrum, int pixel, int normalized);
      spectrum.raw[pixel] = 12'(normalized / 4);
    endfunction

    // A broad line that stays above half its height over the whole centroid window, so that every pixel of the
    // window carries weight.
    function void add_dome(pke_spectrum spectrum, int centre, int height, int curvature);
      for (int d = -8; d <= 8; d++)
        if (centre + d >= 0 && centre + d < PIXELS) spectrum.raw[centre + d] = 12'(height - curvature * d * d);
    endfunction

    // A peak with distinct falling sides, amplitude as n on a unity point.
    function void add_peak(pke_spectrum spectrum, int pixel, int normalized);
      int value;
      for (int d = -6; d <= 6; d++) begin
        if (pixel + d >= 0 && pixel + d < PIXELS) begin
          value = (normalized / 4) * 8 / (8 + d * d);
          if (value > spectrum.raw[pixel + d]) spectrum.raw[pixel + d] = 12'(value);
        end
      end
    endfunction
  endclass

endpackage
