package ecf_tb_pkg;

  localparam int NUM_TILES = 12;
  localparam int ETA_ROWS = 15;
  localparam int PHI_COLUMNS = 20;
  localparam int CRYSTALS = 300;
  localparam int WORDS = 30;
  localparam int PASSES = 5;
  localparam int ET_MAX = 1023;
  localparam int CLUSTER_MAX = 4095;
  localparam logic [31:0] MASKED_FIELDS = 32'h8080_0000;

  typedef logic [10*CRYSTALS-1:0] region_t;
  typedef logic [32*PASSES-1:0] passes_t;

  typedef struct packed {
    logic [9:0] threshold;
    logic [2:0] factor;
  } config_t;

  function automatic int et_at(region_t region, int eta, int phi);
    if (eta < 0 || eta >= ETA_ROWS || phi < 0 || phi >= PHI_COLUMNS)
      return 0;
    return int'(region[10*(eta*PHI_COLUMNS + phi) +: 10]);
  endfunction

  function automatic region_t set_et(region_t region, int eta, int phi, int et);
    region_t result;
    result = region;
    if (eta >= 0 && eta < ETA_ROWS && phi >= 0 && phi < PHI_COLUMNS)
      result[10*(eta*PHI_COLUMNS + phi) +: 10] = 10'(et);
    return result;
  endfunction

  function automatic region_t fill_region(int et);
    region_t result;
    for (int index = 0; index < CRYSTALS; index++)
      result[10*index +: 10] = 10'(et);
    return result;
  endfunction

  function automatic int window_sum(region_t region, int eta, int phi_low, int phi_high);
    int sum;
    sum = 0;
    for (int row = eta - 1; row <= eta + 1; row++)
      for (int phi = phi_low; phi <= phi_high; phi++)
        sum += et_at(region, row, phi);
    return sum;
  endfunction

  function automatic logic [31:0] cluster_word(int et, int eta, int phi, bit lower, bit upper, bit valid,
                                               int tile, int pass, bit error);
    logic [31:0] word;
    word[11:0] = 12'(et);
    word[15:12] = 4'(eta);
    word[20:16] = 5'(phi);
    word[21] = lower;
    word[22] = upper;
    word[23] = valid;
    word[27:24] = 4'(tile);
    word[30:28] = 3'(pass);
    word[31] = error;
    return word;
  endfunction

  // five passes of seed search, masking and window sums, word of pass p in bits [32p+31:32p]
  function automatic passes_t find_clusters(region_t region, config_t settings, bit error, int tile);
    passes_t words;
    bit masked [CRYSTALS];
    for (int index = 0; index < CRYSTALS; index++)
      masked[index] = 0;

    for (int pass = 0; pass < PASSES; pass++) begin
      int seed;
      int seed_et;
      int eta;
      int phi;
      int core;
      int lower;
      int upper;
      int total;
      bit lower_joined;
      bit upper_joined;

      seed = -1;
      seed_et = -1;
      for (int index = 0; index < CRYSTALS; index++)
        if (!masked[index] && int'(region[10*index +: 10]) > seed_et) begin
          seed = index;
          seed_et = int'(region[10*index +: 10]);
        end
      eta = seed / PHI_COLUMNS;
      phi = seed % PHI_COLUMNS;

      core = window_sum(region, eta, phi - 2, phi + 2);
      lower = window_sum(region, eta, phi - 7, phi - 3);
      upper = window_sum(region, eta, phi + 3, phi + 7);
      lower_joined = 8 * lower >= int'(settings.factor) * core;
      upper_joined = 8 * upper >= int'(settings.factor) * core;
      total = core + (lower_joined ? lower : 0) + (upper_joined ? upper : 0);
      if (total > CLUSTER_MAX)
        total = CLUSTER_MAX;

      words[32*pass +: 32] = cluster_word(total, eta, phi, lower_joined, upper_joined,
                                          seed_et >= int'(settings.threshold) && !error,
                                          tile, pass, error);

      for (int row = eta - 1; row <= eta + 1; row++)
        for (int column = phi - 2; column <= phi + 2; column++)
          if (row >= 0 && row < ETA_ROWS && column >= 0 && column < PHI_COLUMNS)
            masked[row*PHI_COLUMNS + column] = 1;
    end
    return words;
  endfunction

  // a masked tile's word leaves with cluster valid and region error cleared
  function automatic logic [31:0] masked_word(logic [31:0] word);
    return word & ~MASKED_FIELDS;
  endfunction

  function automatic string describe_word(logic [31:0] word);
    return $sformatf("et %0d eta %0d phi %0d lower %0d upper %0d valid %0d tile %0d pass %0d error %0d",
                     word[11:0], word[15:12], word[20:16], word[21], word[22], word[23],
                     word[27:24], word[30:28], word[31]);
  endfunction

endpackage
