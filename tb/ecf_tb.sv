`timescale 1ns/1ps

module ecf_tb;
  import ecf_tb_pkg::*;

  localparam int SCAN_CHAINS = 20*NUM_TILES + 13;
  localparam int RING = 512;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_OFFSET = 1.37;
  localparam int LATENCY = 48;
  localparam int LATENCY_BOUND = 52;
  localparam int WINDOW = 30;
  localparam int LOCK_LOST_BIT = NUM_TILES;
  localparam int STATUS_BITS = NUM_TILES + 1;

  // toggles and levels reach the hclk registers within this time, and the edge
  // detectors stay blind for this long after hresetn rises
  localparam real STATUS_LAG = 24.0;
  localparam real STATUS_HOLD = 12.0;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TILE_ERROR = 12'h00c;
  localparam logic [11:0] INFO = 12'h010;
  localparam logic [11:0] TILE_MASK = 12'h014;

  localparam int INJECT_DROP_VALID = 1;
  localparam int INJECT_SET_MARKER = 2;
  localparam int INJECT_CLEAR_MARKER = 4;

  localparam int MODE_SPARSE = 0;
  localparam int MODE_UNIFORM = 1;
  localparam int MODE_ZERO = 2;

  // ports

  real clk_period = 0.83167;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [100*NUM_TILES-1:0] xtal_data;
  logic [NUM_TILES-1:0] xtal_valid;
  logic [NUM_TILES-1:0] xtal_bx0;
  wire [63:0] clu_data;
  wire [1:0] clu_valid;
  wire clu_bx0;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  // a second slave on the same bus, which can stretch its own data phases
  logic other_ready;
  assign ahb_hready = ahb_hreadyout & other_ready;

  ecf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .xtal_data(xtal_data),
    .xtal_valid(xtal_valid),
    .xtal_bx0(xtal_bx0),
    .clu_data(clu_data),
    .clu_valid(clu_valid),
    .clu_bx0(clu_bx0),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures

  string test_name = "workload";
  bit verbose = 0;
  int failures = 0;
  string first_failure = "";
  int cycle = 0;
  int hcycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 25)
      $display("bench: error at clk cycle %0d, %0.3f ns: %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("bench: clk cycle %0d, %0.3f ns: %s", cycle, $realtime, message);
  endfunction

  // clocks

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // run history seen by the core

  realtime run_time [$];
  bit run_value [$];
  config_t run_settings [$];
  logic [NUM_TILES-1:0] run_masks [$];
  int core_reset_cycles [$];
  realtime core_reset_times [$];
  realtime core_release_times [$];
  realtime fabric_release_times [$];

  function automatic bit run_at(realtime moment);
    bit value;
    value = 0;
    foreach (run_time[index])
      if (run_time[index] <= moment)
        value = run_value[index];
    return value;
  endfunction

  function automatic config_t capture_at(realtime moment);
    config_t value;
    value = '0;
    foreach (run_time[index])
      if (run_time[index] <= moment && run_value[index])
        value = run_settings[index];
    return value;
  endfunction

  // status model, one entry per TILE_ERROR bit and LOCK_LOST

  typedef struct {
    realtime from;
    realtime ends;
    bit certain;
    bit cleared;
  } pending_t;

  int status_value [STATUS_BITS];
  pending_t status_pending [16][$];

  typedef struct {
    realtime moment;
    bit certain;
  } forward_t;

  forward_t forwarded [$];
  realtime lock_changes [$];

  function automatic void status_settle(int bit_index, realtime moment);
    pending_t kept [$];
    foreach (status_pending[bit_index][entry]) begin
      pending_t item;
      item = status_pending[bit_index][entry];
      if (item.ends <= moment) begin
        int masked;
        masked = bit_index < NUM_TILES ? fabric_mask_state(bit_index, item.from, item.ends) : 0;
        if (masked == 1)
          ;
        else if (item.certain && !item.cleared && masked == 0)
          status_value[bit_index] = 1;
        else if (status_value[bit_index] != 1)
          status_value[bit_index] = 2;
      end else
        kept.push_back(item);
    end
    status_pending[bit_index] = kept;
  endfunction

  function automatic void status_event(int bit_index, realtime moment, bit certain);
    pending_t item;
    item.from = moment;
    item.ends = moment + STATUS_LAG;
    item.certain = certain;
    item.cleared = 0;
    status_pending[bit_index].push_back(item);
  endfunction

  // an event still in flight that the mask has held off so far cannot have landed yet
  function automatic bit held_off(int bit_index, pending_t item, realtime moment);
    return bit_index < NUM_TILES && fabric_mask_state(bit_index, item.from, moment) == 1;
  endfunction

  function automatic void status_clear(int bit_index, realtime moment);
    bit straddled;
    status_settle(bit_index, moment);
    straddled = 0;
    foreach (status_pending[bit_index][entry])
      if (status_pending[bit_index][entry].from <= moment &&
          !held_off(bit_index, status_pending[bit_index][entry], moment)) begin
        status_pending[bit_index][entry].cleared = 1;
        straddled = 1;
      end
    status_value[bit_index] = straddled ? 2 : 0;
  endfunction

  function automatic int status_expect(int bit_index, realtime moment);
    status_settle(bit_index, moment);
    foreach (status_pending[bit_index][entry])
      if (status_pending[bit_index][entry].from <= moment &&
          !held_off(bit_index, status_pending[bit_index][entry], moment))
        return status_value[bit_index] == 1 ? 1 : 2;
    return status_value[bit_index];
  endfunction

  // events that arrive during hresetn or the hold after it are absorbed
  function automatic void status_fabric_release(realtime release_time);
    realtime blind;
    blind = release_time + STATUS_HOLD;
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      pending_t kept [$];
      foreach (status_pending[bit_index][entry]) begin
        pending_t item;
        item = status_pending[bit_index][entry];
        if (item.ends > blind) begin
          if (item.from < blind)
            item.certain = 0;
          kept.push_back(item);
        end
      end
      status_pending[bit_index] = kept;
      status_value[bit_index] = 0;
    end
  endfunction

  // toggles in flight when rst_n falls may be lost, and later ones never happen
  function automatic void status_core_reset(realtime reset_time);
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      pending_t kept [$];
      status_settle(bit_index, reset_time);
      foreach (status_pending[bit_index][entry]) begin
        pending_t item;
        item = status_pending[bit_index][entry];
        if (item.from <= reset_time + 8 * clk_period) begin
          item.certain = 0;
          kept.push_back(item);
        end
      end
      status_pending[bit_index] = kept;
    end
  endfunction

  function automatic bit in_window(realtime moment, realtime low, realtime high);
    return moment > low && moment <= high;
  endfunction

  // TILE_MASK as the fabric side holds it, changed at the hclk edge of each write
  realtime mask_time [$];
  logic [NUM_TILES-1:0] mask_value [$];

  // 0 or 1 when the bit holds that value all through [low, high], else 2
  function automatic int fabric_mask_state(int tile, realtime low, realtime high);
    bit value;
    value = 0;
    foreach (mask_time[index])
      if (mask_time[index] <= low - HCLK_PERIOD)
        value = mask_value[index][tile];
    foreach (mask_time[index])
      if (mask_time[index] > low - HCLK_PERIOD && mask_time[index] < high + HCLK_PERIOD &&
          mask_value[index][tile] != value)
        return 2;
    return value;
  endfunction

  // the core's copy of TILE_MASK, captured when its RUN rises, as seen in the output
  // register at the given moment: 0 or 1, or 2 while a capture may still be arriving
  function automatic int core_mask_state(int tile, realtime moment);
    bit value;
    bit settled;
    value = 0;
    settled = 1;
    foreach (run_time[index])
      if (run_value[index]) begin
        if (run_time[index] + 5.5 * clk_period <= moment)
          value = run_masks[index][tile];
        else if (run_time[index] + 2.5 * clk_period < moment && run_masks[index][tile] != value)
          settled = 0;
      end
    return settled ? value : 2;
  endfunction

  function automatic bit word_matches(logic [31:0] word, logic [31:0] expected, int masked);
    if (masked == 1)
      return word === masked_word(expected);
    if (masked == 2)
      return word === expected || word === masked_word(expected);
    return word === expected;
  endfunction

  function automatic int locked_expect(realtime moment);
    realtime low;
    low = moment - STATUS_LAG - 4 * clk_period;
    foreach (lock_changes[index])
      if (in_window(lock_changes[index], low, moment))
        return 2;
    foreach (core_reset_times[index])
      if (in_window(core_reset_times[index], low, moment))
        return 2;
    foreach (fabric_release_times[index])
      if (in_window(fabric_release_times[index], moment - STATUS_LAG, moment))
        return 2;
    return lock_changes.size() % 2;
  endfunction

  function automatic int idle_expect(realtime moment);
    realtime low;
    bit busy;
    bit seen;
    low = moment - 85 * clk_period - STATUS_LAG;
    foreach (fabric_release_times[index])
      if (in_window(fabric_release_times[index], moment - STATUS_LAG, moment))
        return 2;
    foreach (core_reset_times[index])
      if (in_window(core_reset_times[index], low - 5 * clk_period, moment))
        return 2;
    foreach (core_release_times[index])
      if (in_window(core_release_times[index], low, moment))
        return 2;
    busy = 0;
    seen = 0;
    foreach (forwarded[index]) begin
      if (in_window(forwarded[index].moment, low, moment))
        seen = 1;
      if (forwarded[index].certain &&
          in_window(forwarded[index].moment, moment - 75 * clk_period, moment - STATUS_LAG - 4 * clk_period))
        busy = 1;
    end
    if (!seen)
      return 1;
    return busy ? 0 : 2;
  endfunction

  // stream generator

  bit gen_on = 0;
  int gen_base = 0;
  int gen_mode = MODE_SPARSE;
  int sparse_peak_max = ET_MAX;
  int gen_crossing = 0;
  region_t gen_current [NUM_TILES];
  int gen_current_tag [NUM_TILES];
  // arrays of queues are sized to a power of two, because with a bounds check on
  // the index Verilator pushes into a stale temporary copy of the queue
  region_t tile_queue [16][$];
  int tag_queue [16][$];
  int chunk_queue [$];
  int stream_delay [NUM_TILES];
  bit stream_silent [NUM_TILES];
  int injection [longint];

  logic [100*NUM_TILES-1:0] nominal_data [RING];
  logic [NUM_TILES-1:0] nominal_valid [RING];
  logic [NUM_TILES-1:0] nominal_bx0 [RING];
  int nominal_chunk [RING];
  int nominal_tag [RING][NUM_TILES];

  logic [100*NUM_TILES-1:0] pin_data [RING];
  logic [NUM_TILES-1:0] pin_valid [RING];
  logic [NUM_TILES-1:0] pin_bx0 [RING];

  function automatic region_t sparse_region();
    region_t region;
    int clusters;
    for (int index = 0; index < CRYSTALS; index++)
      region[10*index +: 10] = 10'($urandom_range(0, 6));
    clusters = $urandom_range(3, 8);
    repeat (clusters) begin
      int eta;
      int phi;
      int peak;
      eta = $urandom_range(0, ETA_ROWS - 1);
      phi = $urandom_range(0, PHI_COLUMNS - 1);
      peak = $urandom_range(120, sparse_peak_max);
      for (int row = eta - 1; row <= eta + 1; row++)
        for (int column = phi - 4; column <= phi + 4; column++)
          if (et_at(region, row, column) < peak / 4)
            region = set_et(region, row, column, $urandom_range(0, peak / 3));
      region = set_et(region, eta, phi, peak);
    end
    return region;
  endfunction

  function automatic region_t uniform_region();
    region_t region;
    for (int index = 0; index < CRYSTALS; index++)
      region[10*index +: 10] = 10'($urandom_range(0, ET_MAX));
    return region;
  endfunction

  function automatic region_t default_region();
    case (gen_mode)
      MODE_UNIFORM: return uniform_region();
      MODE_ZERO: return '0;
      default: return sparse_region();
    endcase
  endfunction

  function automatic void push_region(int tile, region_t region, int tag);
    tile_queue[tile].push_back(region);
    tag_queue[tile].push_back(tag);
  endfunction

  function automatic void inject(int stream, int nominal_cycle, int kind);
    longint key;
    key = longint'(nominal_cycle) * 16 + stream;
    if (injection.exists(key))
      injection[key] = injection[key] | kind;
    else
      injection[key] = kind;
  endfunction

  // word 0 of the crossing that follows cycle c on the generator's grid
  function automatic int next_word0(int after);
    int offset;
    if (after < gen_base)
      return gen_base;
    offset = (after - gen_base) % WORDS;
    return offset == 0 ? after : after + WORDS - offset;
  endfunction

  function automatic void generate_cycle(int now);
    int slot;
    slot = now % RING;
    nominal_chunk[slot] = -1;
    for (int tile = 0; tile < NUM_TILES; tile++)
      nominal_tag[slot][tile] = -1;
    if (gen_on && now >= gen_base) begin
      int word;
      word = (now - gen_base) % WORDS;
      if (word == 0) begin
        gen_crossing++;
        nominal_chunk[slot] = chunk_queue.size() > 0 ? chunk_queue.pop_front() : -1;
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          if (tile_queue[tile].size() > 0) begin
            gen_current[tile] = tile_queue[tile].pop_front();
            gen_current_tag[tile] = tag_queue[tile].pop_front();
          end else begin
            gen_current[tile] = default_region();
            gen_current_tag[tile] = -1;
          end
          nominal_tag[slot][tile] = gen_current_tag[tile];
        end
      end
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        nominal_data[slot][100*tile +: 100] = gen_current[tile][100*word +: 100];
        nominal_valid[slot][tile] = 1;
        nominal_bx0[slot][tile] = word == 0;
      end
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        nominal_data[slot][100*tile +: 100] = {$urandom, $urandom, $urandom, 4'($urandom)};
        nominal_valid[slot][tile] = 0;
        nominal_bx0[slot][tile] = 0;
      end
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      longint key;
      key = longint'(now) * 16 + tile;
      if (injection.exists(key)) begin
        if (injection[key] & INJECT_DROP_VALID)
          nominal_valid[slot][tile] = 0;
        if (injection[key] & INJECT_SET_MARKER)
          nominal_bx0[slot][tile] = 1;
        if (injection[key] & INJECT_CLEAR_MARKER)
          nominal_bx0[slot][tile] = 0;
        injection.delete(key);
      end
    end
  endfunction

  // core reset pin schedule, low in cycles [rst_from, rst_until)

  int rst_from = 0;
  int rst_until = 40;

  // phase model at the pin-register stage

  bit sync_first = 0;
  bit sync_second = 0;
  bit model_locked = 0;
  int model_phase = 0;
  int candidate_phase = 0;
  int candidate_count = 0;
  int since_start = 1000;
  int starts_seen = 0;
  int last_start_cycle = -1;
  realtime last_start_time = 0;
  event start_event;
  int last_start_chunk = -1;
  int lock_lost_events = 0;
  int phase_moves = 0;

  typedef struct {
    int start_cycle;
    realtime start_time;
    bit cut;
  } start_t;

  start_t pending_starts [$];

  // expected windows

  typedef struct {
    int start_cycle;
    realtime start_time;
    bit may_skip;
    int options;
    config_t settings [4];
    passes_t words [4][NUM_TILES];
    bit [NUM_TILES-1:0] error;
    int tag [NUM_TILES];
    int chunk;
  } record_t;

  record_t records [$];
  region_t record_region [NUM_TILES];

  typedef struct {
    int start_cycle;
    realtime start_time;
    int window_cycle;
    int latency;
    int option;
    config_t settings;
    int misses;
    bit matched;
    bit [NUM_TILES-1:0] error;
    int tag [NUM_TILES];
    int chunk;
    logic [31:0] words [NUM_TILES][PASSES];
    logic [31:0] expected [NUM_TILES][PASSES];
    int masking [NUM_TILES][PASSES];
  } window_log_t;

  window_log_t window_log [$];

  function automatic void add_option(ref record_t record, input config_t settings);
    for (int option = 0; option < record.options; option++)
      if (record.settings[option] == settings)
        return;
    if (record.options < 4) begin
      record.settings[record.options] = settings;
      record.options++;
    end
  endfunction

  function automatic void form_record(start_t start);
    record_t record;
    realtime low;
    realtime high;
    bit base_run;
    bit changed;
    int first;

    record.start_cycle = start.start_cycle;
    record.start_time = start.start_time;
    first = start.start_cycle - 1;
    record.chunk = nominal_chunk[first % RING];
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      region_t region;
      bit error;
      error = 0;
      for (int word = 0; word < WORDS; word++) begin
        int slot;
        slot = (first + word) % RING;
        region[100*word +: 100] = pin_data[slot][100*tile +: 100];
        if (!pin_valid[slot][tile])
          error = 1;
        if (pin_bx0[slot][tile] != (word == 0))
          error = 1;
      end
      record.error[tile] = error;
      record.tag[tile] = nominal_tag[(first - stream_delay[tile] + RING) % RING][tile];
      record_region[tile] = region;
    end

    low = start.start_time - 6 * clk_period;
    high = start.start_time + 3 * clk_period;
    base_run = run_at(low);
    changed = 0;
    record.options = 0;
    if (base_run) begin
      record.settings[0] = capture_at(low);
      record.options = 1;
    end
    foreach (run_time[index])
      if (run_time[index] > low && run_time[index] <= high) begin
        changed = 1;
        if (run_value[index])
          add_option(record, run_settings[index]);
      end
    record.may_skip = changed;

    if (start.cut) begin
      for (int tile = 0; tile < NUM_TILES; tile++)
        if (record.error[tile] && record.options > 0)
          status_event(tile, start.start_time + 32 * clk_period, 0);
      return;
    end
    if (record.options == 0)
      return;

    for (int option = 0; option < record.options; option++)
      for (int tile = 0; tile < NUM_TILES; tile++)
        record.words[option][tile] = find_clusters(record_region[tile], record.settings[option],
                                                   record.error[tile], tile);
    for (int tile = 0; tile < NUM_TILES; tile++)
      if (record.error[tile])
        status_event(tile, start.start_time + 32 * clk_period, !record.may_skip);
    begin
      forward_t item;
      item.moment = start.start_time;
      item.certain = !record.may_skip;
      forwarded.push_back(item);
    end
    records.push_back(record);
  endfunction

  function automatic void phase_step(logic [NUM_TILES-1:0] valid, logic [NUM_TILES-1:0] bx0, bit enabled);
    int markers;
    bit majority;
    bit start;
    markers = 0;
    for (int tile = 0; tile < NUM_TILES; tile++)
      if (enabled && valid[tile] && bx0[tile])
        markers++;
    majority = markers > NUM_TILES / 2;
    start = 0;

    if (!enabled) begin
      if (model_locked)
        lock_changes.push_back($realtime);
      model_locked = 0;
      candidate_count = 0;
      since_start = 1000;
      return;
    end

    since_start++;
    if (!model_locked) begin
      if (majority) begin
        model_locked = 1;
        lock_changes.push_back($realtime);
        model_phase = 0;
        candidate_count = 0;
        start = 1;
      end
    end else begin
      model_phase = (model_phase + 1) % WORDS;
      if (majority && model_phase != 0) begin
        if (candidate_count > 0 && model_phase == candidate_phase)
          candidate_count++;
        else begin
          candidate_phase = model_phase;
          candidate_count = 1;
        end
        if (candidate_count == 3) begin
          model_phase = 0;
          candidate_count = 0;
          phase_moves++;
        end
      end else if (!majority && candidate_count > 0 && model_phase == candidate_phase)
        candidate_count = 0;
      if (model_phase == 0) begin
        if (since_start >= WORDS)
          start = 1;
        if (!majority) begin
          lock_lost_events++;
          status_event(LOCK_LOST_BIT, $realtime + clk_period, 1);
        end
      end
    end

    if (start) begin
      start_t item;
      since_start = 0;
      item.start_cycle = cycle;
      item.start_time = $realtime;
      item.cut = 0;
      pending_starts.push_back(item);
      starts_seen++;
      last_start_cycle = cycle;
      last_start_time = $realtime;
      last_start_chunk = nominal_chunk[(cycle - 1) % RING];
      -> start_event;
    end
  endfunction

  always @(posedge clk) begin
    bit enabled;
    int slot;
    cycle++;
    slot = (cycle - 1) % RING;
    enabled = test_mode ? rst_n : sync_second;
    sync_second = sync_first;
    sync_first = rst_n;
    phase_step(pin_valid[slot], pin_bx0[slot], enabled && cycle > 1);

    while (pending_starts.size() > 0 && cycle >= pending_starts[0].start_cycle + WORDS - 1)
      form_record(pending_starts.pop_front());
  end

  // core reset assertion

  int output_ignore_until = 16;

  function automatic void core_reset_asserted(int at_cycle);
    record_t kept [$];
    realtime moment;
    moment = $realtime;
    core_reset_times.push_back(moment);
    core_reset_cycles.push_back(at_cycle);
    output_ignore_until = at_cycle + 8;
    foreach (records[index])
      if (records[index].start_cycle + LATENCY + WINDOW - 2 <= at_cycle)
        kept.push_back(records[index]);
    records = kept;
    foreach (pending_starts[index])
      pending_starts[index].cut = 1;
    status_core_reset(moment);
  endfunction

  // output checker

  bit window_open = 0;
  bit window_matched = 0;
  int window_offset = 0;
  int window_cycle = 0;
  record_t window_record;
  int window_misses [4];
  logic [31:0] window_words [NUM_TILES][PASSES];
  int window_masking [NUM_TILES][PASSES];

  int windows_checked = 0;
  int words_checked = 0;
  int mismatches = 0;
  int max_latency = 0;
  bit measure_on = 0;
  int last_pass0 [NUM_TILES];
  int max_interval = 0;
  int intervals = 0;
  int min_passes = 99;
  int max_passes = 0;

  function automatic void close_window();
    int best;
    window_log_t entry;
    window_open = 0;
    best = 0;
    if (window_matched) begin
      for (int option = 1; option < window_record.options; option++)
        if (window_misses[option] < window_misses[best])
          best = option;
      mismatches += window_misses[best];
      if (window_misses[best] > 0) begin
        int shown;
        fail($sformatf("window at cycle %0d for the crossing started in cycle %0d has %0d mismatching words",
                       window_cycle, window_record.start_cycle, window_misses[best]));
        shown = 0;
        for (int tile = 0; tile < NUM_TILES; tile++)
          for (int pass = 0; pass < PASSES; pass++)
            if (!word_matches(window_words[tile][pass], window_record.words[best][tile][32*pass +: 32],
                              window_masking[tile][pass]) && shown < 4) begin
              shown++;
              $display("bench:   tile %0d pass %0d cycle %0d lane %0d: expected %h (%s) mask state %0d, got %h (%s)",
                       tile, pass, window_cycle + 6*pass + tile/2, tile % 2,
                       window_record.words[best][tile][32*pass +: 32],
                       describe_word(window_record.words[best][tile][32*pass +: 32]), window_masking[tile][pass],
                       window_words[tile][pass], describe_word(window_words[tile][pass]));
            end
      end
      entry.start_cycle = window_record.start_cycle;
      entry.start_time = window_record.start_time;
      entry.settings = window_record.settings[best];
      entry.error = window_record.error;
      entry.tag = window_record.tag;
      entry.chunk = window_record.chunk;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int pass = 0; pass < PASSES; pass++)
          entry.expected[tile][pass] = window_record.words[best][tile][32*pass +: 32];
    end else begin
      mismatches += NUM_TILES * PASSES;
      entry.start_cycle = -1;
      entry.start_time = 0;
      entry.settings = '0;
      entry.error = '0;
      entry.chunk = -1;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        entry.tag[tile] = -1;
        for (int pass = 0; pass < PASSES; pass++)
          entry.expected[tile][pass] = 'x;
      end
    end
    entry.masking = window_masking;
    entry.window_cycle = window_cycle;
    entry.latency = window_cycle + 1 - entry.start_cycle;
    entry.option = best;
    entry.misses = window_matched ? window_misses[best] : NUM_TILES * PASSES;
    entry.matched = window_matched;
    entry.words = window_words;
    window_log.push_back(entry);
    windows_checked++;
    if (verbose)
      note($sformatf("window from cycle %0d, latency %0d, chunk %0d, tags %p, threshold %0d factor %0d, errors %b, misses %0d, options %0d",
                     entry.start_cycle, entry.latency, entry.chunk, entry.tag, entry.settings.threshold, entry.settings.factor,
                     entry.error, entry.misses, window_matched ? window_record.options : 0));

    if (measure_on) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        bit [PASSES-1:0] seen;
        int count;
        seen = '0;
        for (int pass = 0; pass < PASSES; pass++)
          if (window_words[tile][pass][27:24] == tile && window_words[tile][pass][30:28] < PASSES)
            seen[window_words[tile][pass][30:28]] = 1;
        count = $countones(seen);
        if (count < min_passes)
          min_passes = count;
        if (count > max_passes)
          max_passes = count;
      end
    end
  endfunction

  function automatic void open_window(int now);
    window_open = 1;
    window_matched = 0;
    window_offset = 0;
    window_cycle = now;
    for (int option = 0; option < 4; option++)
      window_misses[option] = 0;
    for (int tile = 0; tile < NUM_TILES; tile++)
      for (int pass = 0; pass < PASSES; pass++) begin
        window_words[tile][pass] = 'x;
        window_masking[tile][pass] = 0;
      end
    while (records.size() > 0) begin
      int latency;
      latency = now + 1 - records[0].start_cycle;
      if (latency > LATENCY_BOUND) begin
        if (!records[0].may_skip)
          fail($sformatf("no cluster words for the crossing started in cycle %0d", records[0].start_cycle));
        void'(records.pop_front());
      end else if (latency > WINDOW - 7) begin
        window_record = records.pop_front();
        window_matched = 1;
        if (latency != LATENCY)
          fail($sformatf("crossing started in cycle %0d: last cluster word %0d cycles after word 29, not %0d",
                         window_record.start_cycle, latency, LATENCY));
        if (latency > max_latency)
          max_latency = latency;
        break;
      end else
        break;
    end
    if (!window_matched)
      fail($sformatf("clu_bx0 in cycle %0d belongs to no forwarded crossing", now));
  endfunction

  function automatic void check_outputs(int now);
    if (now <= output_ignore_until) begin
      window_open = 0;
      return;
    end
    if ($isunknown(clu_bx0) || $isunknown(clu_valid)) begin
      fail($sformatf("clu_bx0 %b clu_valid %b unknown", clu_bx0, clu_valid));
      return;
    end

    // idle lanes
    for (int lane = 0; lane < 2; lane++)
      if (!clu_valid[lane] && clu_data[32*lane +: 32] !== '0)
        fail($sformatf("lane %0d carries %h while not valid", lane, clu_data[32*lane +: 32]));

    if (clu_bx0) begin
      if (window_open) begin
        fail($sformatf("clu_bx0 in cycle %0d of the window opened in cycle %0d", window_offset, window_cycle));
        close_window();
      end
      open_window(now);
    end

    if (window_open) begin
      int pass;
      int pair;
      pass = window_offset / 6;
      pair = window_offset % 6;
      if (clu_valid !== 2'b11)
        fail($sformatf("clu_valid %b in cycle %0d of the window opened in cycle %0d", clu_valid, window_offset,
                       window_cycle));
      for (int lane = 0; lane < 2; lane++) begin
        int tile;
        logic [31:0] word;
        tile = 2*pair + lane;
        word = clu_data[32*lane +: 32];
        window_words[tile][pass] = word;
        window_masking[tile][pass] = core_mask_state(tile, $realtime);
        words_checked++;
        if (window_matched)
          for (int option = 0; option < window_record.options; option++)
            if (!word_matches(word, window_record.words[option][tile][32*pass +: 32], window_masking[tile][pass]))
              window_misses[option]++;
        if (measure_on && word[30:28] == 0 && word[27:24] < NUM_TILES) begin
          int tile_field;
          tile_field = word[27:24];
          if (last_pass0[tile_field] >= 0) begin
            intervals++;
            if (now - last_pass0[tile_field] > max_interval)
              max_interval = now - last_pass0[tile_field];
          end
          last_pass0[tile_field] = now;
        end
      end
      window_offset++;
      if (window_offset == WINDOW)
        close_window();
    end else if (clu_valid !== 2'b00)
      fail($sformatf("clu_valid %b outside a window", clu_valid));

    while (records.size() > 0 && now + 1 - records[0].start_cycle > LATENCY_BOUND + 1) begin
      if (!records[0].may_skip)
        fail($sformatf("no cluster words for the crossing started in cycle %0d", records[0].start_cycle));
      void'(records.pop_front());
    end
  endfunction

  // drivers in the clk domain

  always @(negedge clk) begin
    int slot;
    bit reset_now;
    check_outputs(cycle);

    reset_now = cycle >= rst_from && cycle < rst_until;
    if (reset_now && rst_n === 1)
      core_reset_asserted(cycle);
    if (!reset_now && rst_n === 0)
      core_release_times.push_back($realtime);
    rst_n = !reset_now;

    generate_cycle(cycle);
    slot = cycle % RING;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      int source;
      source = (cycle - stream_delay[tile] + RING) % RING;
      pin_data[slot][100*tile +: 100] = nominal_data[source][100*tile +: 100];
      pin_valid[slot][tile] = nominal_valid[source][tile] && !stream_silent[tile];
      pin_bx0[slot][tile] = nominal_bx0[source][tile] && !stream_silent[tile];
    end
    xtal_data = pin_data[slot];
    xtal_valid = pin_valid[slot];
    xtal_bx0 = pin_bx0[slot];
  end

  // AHB-Lite master

  typedef struct {
    int id;
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int other_wait;
    bit in_reset;
    realtime not_before;
    int presented;
  } request_t;

  typedef struct {
    bit taken;
    bit error;
    logic [31:0] rdata;
    int address_hcycle;
    realtime data_time;
  } result_t;

  request_t ahb_queue [$];
  result_t ahb_results [int];
  int ahb_next_id = 0;
  int ahb_done = 0;

  bit shadow_run = 0;
  config_t shadow_config = '0;
  logic [NUM_TILES-1:0] shadow_mask = '0;
  bit slave_known = 0;
  bit hresetn_at_edge = 0;
  int hrst_left = 10;
  int hreset_release_hcycle = -1;

  bit address_valid = 0;
  request_t address_phase;
  bit data_valid = 0;
  request_t data_phase;
  bit data_error_first = 0;
  int data_wait_left = 0;

  function automatic request_t make_request(logic [11:0] addr, bit write, logic [31:0] wdata);
    request_t request;
    request.id = 0;
    request.sel = 1;
    request.trans = 2'b10;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = 3'b010;
    request.other_wait = 0;
    request.in_reset = 0;
    request.not_before = 0;
    request.presented = -1;
    return request;
  endfunction

  function automatic int ahb_push(request_t request);
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic void finish_request(request_t request, bit taken, bit error, logic [31:0] rdata);
    result_t result;
    result.taken = taken;
    result.error = error;
    result.rdata = rdata;
    result.address_hcycle = request.presented;
    result.data_time = $realtime;
    ahb_results[request.id] = result;
    ahb_done++;
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] wdata, realtime moment);
    case (addr[11:2])
      10'h000: begin
        if (wdata[0] != shadow_run) begin
          run_time.push_back(moment);
          run_value.push_back(wdata[0]);
          run_settings.push_back(shadow_config);
          run_masks.push_back(shadow_mask);
        end
        shadow_run = wdata[0];
      end
      10'h001: begin
        shadow_config.threshold = wdata[9:0];
        shadow_config.factor = wdata[18:16];
      end
      10'h002: if (wdata[2]) status_clear(LOCK_LOST_BIT, moment);
      10'h003:
        for (int tile = 0; tile < NUM_TILES; tile++)
          if (wdata[tile])
            status_clear(tile, moment);
      10'h005: begin
        mask_time.push_back(moment);
        mask_value.push_back(wdata[NUM_TILES-1:0]);
        shadow_mask = wdata[NUM_TILES-1:0];
      end
      default: ;
    endcase
  endfunction

  function automatic void check_bits(string name, logic [31:0] data, int bit_index, int expected);
    if (expected == 2)
      return;
    if (data[bit_index] !== expected[0])
      fail($sformatf("%s read %h, bit %0d is %b, expected %0d", name, data, bit_index, data[bit_index], expected));
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] data, realtime moment);
    logic [31:0] expected;
    case (addr[11:2])
      10'h000: expected = {31'b0, shadow_run};
      10'h001: expected = {13'b0, shadow_config.factor, 6'b0, shadow_config.threshold};
      10'h002: begin
        if (data[31:3] !== '0)
          fail($sformatf("STATUS read %h has bits above 2", data));
        check_bits("STATUS", data, 0, locked_expect(moment));
        check_bits("STATUS", data, 1, idle_expect(moment));
        check_bits("STATUS", data, 2, status_expect(LOCK_LOST_BIT, moment));
        return;
      end
      10'h003: begin
        if (data[31:NUM_TILES] !== '0)
          fail($sformatf("TILE_ERROR read %h has bits above %0d", data, NUM_TILES - 1));
        for (int tile = 0; tile < NUM_TILES; tile++)
          check_bits("TILE_ERROR", data, tile, status_expect(tile, moment));
        return;
      end
      10'h004: expected = 32'(NUM_TILES);
      10'h005: expected = 32'(shadow_mask);
      default: expected = '0;
    endcase
    if (data !== expected)
      fail($sformatf("read of %h returned %h, expected %h", addr, data, expected));
  endfunction

  always @(negedge hclk) begin
    bit hreset_next;
    bit hready_now;
    bit data_done;
    bit data_error;
    realtime edge_time;
    hcycle++;
    edge_time = $realtime + HCLK_PERIOD / 2.0;

    hreset_next = hrst_left > 0;
    if (hrst_left > 0)
      hrst_left--;

    // data phase of this cycle
    data_done = 0;
    data_error = 0;
    other_ready = 1;
    if (data_valid && !data_phase.sel) begin
      if (slave_known && (ahb_hreadyout !== 1 || ahb_hresp !== 0))
        fail($sformatf("slave answers hreadyout %b hresp %b while another slave has the data phase",
                       ahb_hreadyout, ahb_hresp));
      if (data_wait_left > 0) begin
        other_ready = 0;
        data_wait_left--;
      end else
        data_done = 1;
    end else if (data_valid) begin
      bit expect_error;
      expect_error = data_phase.write && (data_phase.addr[11:2] == 10'h001 || data_phase.addr[11:2] == 10'h005) &&
                     shadow_run;
      if (ahb_hreadyout === 1) begin
        data_done = 1;
        data_error = ahb_hresp === 1;
        if (expect_error && (!data_error_first || ahb_hresp !== 1))
          fail($sformatf("write of %h to %h with RUN set: response hreadyout %b hresp %b, first ERROR cycle %0d",
                         data_phase.wdata, data_phase.addr, ahb_hreadyout, ahb_hresp, data_error_first));
        if (!expect_error && ahb_hresp !== 0)
          fail($sformatf("%s of %h: unexpected response hresp %b", data_phase.write ? "write" : "read",
                         data_phase.addr, ahb_hresp));
      end else if (ahb_hreadyout === 0 && ahb_hresp === 1 && !data_error_first) begin
        data_error_first = 1;
        if (!expect_error)
          fail($sformatf("%s of %h: unexpected ERROR", data_phase.write ? "write" : "read", data_phase.addr));
      end else begin
        fail($sformatf("%s of %h: hreadyout %b hresp %b, a wait state or a broken ERROR",
                       data_phase.write ? "write" : "read", data_phase.addr, ahb_hreadyout, ahb_hresp));
        data_done = 1;
        data_error = 1;
      end
    end else if (slave_known && (ahb_hreadyout !== 1 || ahb_hresp !== 0))
      fail($sformatf("idle slave drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    hready_now = data_valid ? (data_phase.sel ? data_done : other_ready) : 1;
    if (slave_known && !(data_valid && data_phase.sel && !data_phase.write) && ahb_hrdata !== '0)
      fail($sformatf("hrdata %h outside the data phase of a read", ahb_hrdata));

    // address phase of this cycle
    if (!address_valid && ahb_queue.size() > 0 && ahb_queue[0].not_before <= $realtime &&
        (!hreset_next || ahb_queue[0].in_reset)) begin
      address_phase = ahb_queue.pop_front();
      address_phase.presented = hcycle;
      address_valid = 1;
    end

    ahb_hwdata = data_valid ? data_phase.wdata : {$urandom};
    if (address_valid) begin
      ahb_hsel = address_phase.sel;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_haddr = address_phase.addr;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = $urandom_range(0, 1);
      ahb_haddr = 12'($urandom);
      ahb_hsize = 3'b010;
    end
    hresetn = !hreset_next;

    if (data_done) begin
      if (data_phase.sel) begin
        if (hreset_next)
          finish_request(data_phase, 1, data_error, 'x);
        else begin
          if (data_phase.write && !data_error)
            apply_write(data_phase.addr, data_phase.wdata, edge_time);
          if (!data_phase.write)
            check_read(data_phase.addr, ahb_hrdata, $realtime - HCLK_PERIOD / 2.0);
          finish_request(data_phase, 1, data_error, ahb_hrdata);
        end
      end else
        finish_request(data_phase, 0, 0, 'x);
      data_valid = 0;
      data_error_first = 0;
    end

    if (address_valid) begin
      if (hreset_next) begin
        finish_request(address_phase, 0, 0, 'x);
        address_valid = 0;
      end else if (hready_now) begin
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1;
          data_error_first = 0;
          data_wait_left = address_phase.other_wait;
        end else
          finish_request(address_phase, 0, 0, 'x);
        address_valid = 0;
      end
    end

    // the slave's registers follow hresetn at the coming edge
    if (hreset_next) begin
      if (shadow_run) begin
        run_time.push_back(edge_time);
        run_value.push_back(0);
        run_settings.push_back(shadow_config);
        run_masks.push_back(shadow_mask);
      end
      if (shadow_mask != '0) begin
        mask_time.push_back(edge_time);
        mask_value.push_back('0);
      end
      shadow_run = 0;
      shadow_config = '0;
      shadow_mask = '0;
      for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++)
        status_value[bit_index] = 0;
      slave_known = 1;
    end else if (!hresetn_at_edge) begin
      fabric_release_times.push_back(edge_time);
      status_fabric_release(edge_time);
      hreset_release_hcycle = hcycle;
    end
    hresetn_at_edge = !hreset_next;
  end

  // test helpers

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  // a wait on $realtime alone has no operand that changes, so an event-driven
  // simulator never wakes it, while Verilator wakes it at its next event
  task automatic wait_until(realtime moment);
    while ($realtime < moment)
      @(clk);
  endtask

  task automatic ahb_wait(int id);
    wait (ahb_done > id);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata);
    int id;
    id = ahb_push(make_request(addr, 1, wdata));
    ahb_wait(id);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata);
    int id;
    id = ahb_push(make_request(addr, 0, 0));
    ahb_wait(id);
    rdata = ahb_results[id].rdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  function automatic logic [31:0] config_word(config_t settings);
    return {13'b0, settings.factor, 6'b0, settings.threshold};
  endfunction

  function automatic config_t make_config(int threshold, int factor);
    config_t settings;
    settings.threshold = 10'(threshold);
    settings.factor = 3'(factor);
    return settings;
  endfunction

  // CONFIG, then RUN set, back to back
  task automatic configure(config_t settings);
    int id;
    if (shadow_run)
      void'(ahb_push(make_request(CTRL, 1, 0)));
    void'(ahb_push(make_request(CONFIG, 1, config_word(settings))));
    id = ahb_push(make_request(CTRL, 1, 1));
    ahb_wait(id);
  endtask

  // RUN cleared, one register written and RUN set back to back, none presented before the given time
  task automatic rewrite_stopped(logic [11:0] addr, logic [31:0] wdata, realtime earliest);
    request_t request;
    int id;
    request = make_request(CTRL, 1, 0);
    request.not_before = earliest;
    void'(ahb_push(request));
    request = make_request(addr, 1, wdata);
    request.not_before = earliest;
    void'(ahb_push(request));
    request = make_request(CTRL, 1, 1);
    request.not_before = earliest;
    id = ahb_push(request);
    ahb_wait(id);
  endtask

  task automatic reconfigure_at(config_t settings, realtime earliest);
    rewrite_stopped(CONFIG, config_word(settings), earliest);
  endtask

  task automatic core_reset(int length);
    wait_clk(1);
    rst_from = cycle + 1;
    rst_until = cycle + 1 + length;
    wait (cycle > rst_until + 2);
  endtask

  task automatic fabric_reset(int length);
    wait_hclk(1);
    hrst_left = length;
    wait (hrst_left == 0);
    wait_hclk(2);
  endtask

  task automatic wait_windows(int count);
    int target;
    target = windows_checked + count;
    wait (windows_checked >= target);
  endtask

  task automatic bring_up(config_t settings);
    gen_on = 1;
    gen_base = 7;
    wait (cycle >= rst_until + 4 && hrst_left == 0);
    configure(settings);
    wait (model_locked);
  endtask

  // stop forwarding and let every region in flight leave
  task automatic drain();
    ahb_write(CTRL, 0);
    wait_clk(LATENCY + 2 * WINDOW + 20);
  endtask

  task automatic require_windows(int count);
    if (windows_checked < count)
      fail($sformatf("only %0d windows were checked, the run needs %0d", windows_checked, count));
  endtask

  function automatic void clear_injections();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      stream_delay[tile] = 0;
      stream_silent[tile] = 0;
    end
  endfunction

  function automatic window_log_t find_window(int tile, int tag, output bit found);
    window_log_t none;
    found = 0;
    foreach (window_log[index])
      if (window_log[index].matched && window_log[index].tag[tile] == tag) begin
        found = 1;
        return window_log[index];
      end
    return none;
  endfunction

  // region scheduling for the directed and edge runs

  // RUN low between the last crossing start and the next, so that no start meets
  // a RUN edge and the next region takes the new settings
  task automatic reconfigure_after_start(config_t settings);
    reconfigure_at(settings, last_start_time + 3 * clk_period + 1.0 - 1.5 * HCLK_PERIOD);
    if (run_time[run_time.size() - 1] > last_start_time + 24 * clk_period - 1.0)
      fail("reconfiguration ran into the next crossing start");
  endtask

  task automatic wait_starts(int count);
    int target;
    target = starts_seen + count;
    wait (starts_seen >= target);
  endtask

  // regions grouped by configuration, up to twelve to a crossing, each group
  // rotated across the tiles, and placed[r] returns the tile of region r
  task automatic run_regions(region_t regions [$], config_t settings [$], output int placed [$]);
    config_t chunk_config [$];
    int order [$];
    int chunks;
    bit [CRYSTALS-1:0] done;

    placed.delete();
    foreach (regions[index])
      placed.push_back(-1);
    for (int index = 0; index < regions.size(); index++) begin
      bit seen;
      seen = 0;
      foreach (order[entry])
        if (settings[order[entry]] == settings[index])
          seen = 1;
      if (!seen)
        for (int other = index; other < regions.size(); other++)
          if (settings[other] == settings[index])
            order.push_back(other);
    end

    bring_up(settings[order[0]]);
    wait_starts(2);

    chunks = 0;
    begin
      int position;
      position = 0;
      while (position < order.size()) begin
        int members [$];
        members.push_back(order[position]);
        position++;
        while (position < order.size() && members.size() < NUM_TILES &&
               settings[order[position]] == settings[members[0]]) begin
          members.push_back(order[position]);
          position++;
        end
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          int slot;
          slot = (tile + NUM_TILES - chunks % NUM_TILES) % NUM_TILES;
          if (slot < members.size()) begin
            push_region(tile, regions[members[slot]], members[slot]);
            placed[members[slot]] = tile;
          end else
            push_region(tile, sparse_region(), -1);
        end
        chunk_queue.push_back(chunks);
        chunk_config.push_back(settings[members[0]]);
        chunks++;
      end
    end

    for (int chunk = 0; chunk + 1 < chunks; chunk++)
      if (chunk_config[chunk + 1] != chunk_config[chunk]) begin
        wait (last_start_chunk == chunk);
        reconfigure_after_start(chunk_config[chunk + 1]);
      end
    wait (last_start_chunk == chunks - 1);
    drain();
  endtask

  // check that region r ran on its tile with its own settings, and return its words
  task automatic region_words(int index, int tile, config_t settings, output logic [31:0] words [PASSES],
                              output bit found);
    window_log_t entry;
    entry = find_window(tile, index, found);
    if (!found) begin
      fail($sformatf("region %0d on tile %0d never came out", index, tile));
      return;
    end
    if (entry.settings != settings)
      fail($sformatf("region %0d ran with threshold %0d factor %0d instead of threshold %0d factor %0d", index,
                     entry.settings.threshold, entry.settings.factor, settings.threshold, settings.factor));
    if (entry.error[tile])
      fail($sformatf("region %0d on tile %0d arrived in error", index, tile));
    for (int pass = 0; pass < PASSES; pass++)
      words[pass] = entry.words[tile][pass];
  endtask

  // workload

  task automatic test_workload();
    logic [31:0] data;
    bring_up(make_config(100, 3));
    wait_windows(1);
    measure_on = 1;
    for (int round = 0; round < 4; round++) begin
      wait_windows(5);
      ahb_read(STATUS, data);
      ahb_read(TILE_ERROR, data);
    end
    measure_on = 0;
    drain();

    $display("FIGURE cycles_per_region %0d", max_interval);
    $display("FIGURE passes_per_region %0d", min_passes);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE mismatches %0d", mismatches);
    if (intervals < 16 * NUM_TILES)
      fail($sformatf("only %0d region intervals measured", intervals));
    if (max_interval > WINDOW)
      fail($sformatf("a tile took %0d cycles between regions", max_interval));
    if (min_passes != max_passes || min_passes != PASSES)
      fail($sformatf("passes per region range from %0d to %0d", min_passes, max_passes));
    if (max_latency > LATENCY_BOUND)
      fail($sformatf("latency %0d above %0d", max_latency, LATENCY_BOUND));
    require_windows(20);
  endtask

  // directed cases

  logic [31:0] case_regions [0:32767];
  logic [31:0] case_expected [0:4095];

  task automatic test_directed();
    string region_file;
    string expected_file;
    int handle;
    int count;
    region_t regions [$];
    config_t settings [$];
    int placed [$];

    region_file = "tests/cases/directed_regions.memh";
    expected_file = "tests/cases/directed_expected.memh";
    foreach (case_regions[index])
      case_regions[index] = 'x;
    foreach (case_expected[index])
      case_expected[index] = 'x;
    handle = $fopen(region_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", region_file));
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", expected_file));
      return;
    end
    $fclose(handle);
    $readmemh(region_file, case_regions);
    $readmemh(expected_file, case_expected);

    count = case_regions[0];
    if ($isunknown(case_regions[0]) || count == 0 || 1 + count * (CRYSTALS + 2) > $size(case_regions)) begin
      fail($sformatf("%s: bad region count %h", region_file, case_regions[0]));
      return;
    end
    if (case_expected[0] !== case_regions[0]) begin
      fail($sformatf("%s holds %h regions, %s holds %h", region_file, case_regions[0], expected_file,
                     case_expected[0]));
      return;
    end
    if ($isunknown(case_regions[count * (CRYSTALS + 2)]) || $isunknown(case_expected[count * PASSES])) begin
      fail("a case file ends early");
      return;
    end

    for (int index = 0; index < count; index++) begin
      int base;
      region_t region;
      config_t region_settings;
      passes_t words;
      base = 1 + index * (CRYSTALS + 2);
      if (case_regions[base] > ET_MAX || case_regions[base + 1] > 7)
        fail($sformatf("region %0d: threshold %h or factor %h out of range", index, case_regions[base],
                       case_regions[base + 1]));
      region_settings = make_config(case_regions[base], case_regions[base + 1]);
      for (int crystal = 0; crystal < CRYSTALS; crystal++) begin
        if (case_regions[base + 2 + crystal] > ET_MAX)
          fail($sformatf("region %0d crystal %0d: ET %h out of range", index, crystal,
                         case_regions[base + 2 + crystal]));
        region[10*crystal +: 10] = case_regions[base + 2 + crystal][9:0];
      end
      words = find_clusters(region, region_settings, 0, 0);
      for (int pass = 0; pass < PASSES; pass++)
        if (words[32*pass +: 32] !== case_expected[1 + index*PASSES + pass])
          fail($sformatf("region %0d pass %0d: the bench model gives %h (%s), the case file %h (%s)", index, pass,
                         words[32*pass +: 32], describe_word(words[32*pass +: 32]),
                         case_expected[1 + index*PASSES + pass],
                         describe_word(case_expected[1 + index*PASSES + pass])));
      regions.push_back(region);
      settings.push_back(region_settings);
    end

    run_regions(regions, settings, placed);

    for (int index = 0; index < count; index++) begin
      logic [31:0] words [PASSES];
      bit found;
      region_words(index, placed[index], settings[index], words, found);
      if (found)
        for (int pass = 0; pass < PASSES; pass++) begin
          logic [31:0] expected;
          expected = case_expected[1 + index*PASSES + pass];
          expected[27:24] = 4'(placed[index]);
          if (words[pass] !== expected)
            fail($sformatf("region %0d pass %0d on tile %0d: got %h (%s), the case file gives %h (%s)", index,
                           pass, placed[index], words[pass], describe_word(words[pass]), expected,
                           describe_word(expected)));
        end
    end
    note($sformatf("%0d directed regions checked", count));
  endtask

  // regions for the edge run

  function automatic region_t peak_region(int eta, int phi, int peak, int background);
    region_t region;
    for (int index = 0; index < CRYSTALS; index++)
      region[10*index +: 10] = 10'($urandom_range(0, background));
    for (int row = eta - 1; row <= eta + 1; row++)
      for (int column = phi - 7; column <= phi + 7; column++)
        region = set_et(region, row, column, $urandom_range(peak / 8, peak / 2));
    return set_et(region, eta, phi, peak);
  endfunction

  function automatic region_t tie_region(int value, int copies);
    region_t region;
    for (int index = 0; index < CRYSTALS; index++)
      region[10*index +: 10] = 10'($urandom_range(0, value / 4));
    repeat (copies)
      region = set_et(region, $urandom_range(0, ETA_ROWS - 1), $urandom_range(0, PHI_COLUMNS - 1), value);
    // equal neighbours inside one window and across a row
    region = set_et(region, 7, 10, value);
    region = set_et(region, 7, 11, value);
    region = set_et(region, 8, 9, value);
    for (int column = 0; column < PHI_COLUMNS; column += 3)
      region = set_et(region, 12, column, value);
    return region;
  endfunction

  // a 3 x 5 block with its seed, and the two strips, all else zero
  function automatic region_t block_region(int eta, int phi, int seed, int core, int lower_seed, int lower,
                                           int upper_seed, int upper);
    region_t region;
    region = '0;
    for (int row = eta - 1; row <= eta + 1; row++)
      for (int column = 0; column < 5; column++) begin
        region = set_et(region, row, phi - 2 + column, core);
        region = set_et(region, row, phi - 7 + column, lower);
        region = set_et(region, row, phi + 3 + column, upper);
      end
    region = set_et(region, eta, phi, seed);
    region = set_et(region, eta, phi - 5, lower_seed);
    region = set_et(region, eta, phi + 5, upper_seed);
    return region;
  endfunction

  // every edge case runs on all tiles, because each tile has its own pick and sum logic
  task automatic add_case(ref region_t regions [$], ref config_t settings [$], input region_t region,
                          input config_t region_settings);
    for (int copy = 0; copy < NUM_TILES; copy++) begin
      regions.push_back(region);
      settings.push_back(region_settings);
    end
  endtask

  task automatic test_edges();
    region_t regions [$];
    config_t settings [$];
    int placed [$];
    config_t open_config;
    config_t strict_config;
    config_t one_config;
    config_t half_config;
    config_t low_config;
    config_t near_config;
    int corner_eta [4];
    int corner_phi [4];
    int saturated;
    int strip_ties;
    int corners;

    open_config = make_config(0, 0);
    strict_config = make_config(1023, 7);
    one_config = make_config(1, 7);
    half_config = make_config(512, 4);
    low_config = make_config(200, 1);
    near_config = make_config(1022, 2);
    corner_eta = '{0, 0, 14, 14};
    corner_phi = '{0, 19, 0, 19};

    // threshold 0 and factor 0, so every strip joins
    add_case(regions, settings, '0, open_config);
    add_case(regions, settings, fill_region(ET_MAX), open_config);
    add_case(regions, settings, fill_region(500), open_config);
    for (int corner = 0; corner < 4; corner++)
      add_case(regions, settings, peak_region(corner_eta[corner], corner_phi[corner], 900, 40), open_config);
    add_case(regions, settings, peak_region(0, 9, 700, 60), open_config);
    add_case(regions, settings, peak_region(14, 10, 700, 60), open_config);
    add_case(regions, settings, peak_region(7, 1, 700, 60), open_config);
    add_case(regions, settings, peak_region(7, 18, 700, 60), open_config);
    add_case(regions, settings, tie_region(800, 8), open_config);
    // one tied maximum in every row, in a column that moves with the row, so that
    // over twenty regions every row's first survivor stands in every column
    // while the seed is in a row above it
    for (int shift = 0; shift < PHI_COLUMNS; shift++) begin
      region_t region;
      region = peak_region(7, 10, 300, 250);
      for (int row = 0; row < ETA_ROWS; row++)
        region = set_et(region, row, (row + shift) % PHI_COLUMNS, 700);
      add_case(regions, settings, region, open_config);
    end
    for (int row = 0; row < ETA_ROWS; row++) begin
      region_t region;
      region = peak_region(7, 10, 300, 250);
      for (int column = 0; column < PHI_COLUMNS; column++)
        region = set_et(region, row, column, 600);
      add_case(regions, settings, region, open_config);
    end

    // threshold 1023, factor 7
    add_case(regions, settings, fill_region(ET_MAX), strict_config);
    add_case(regions, settings, set_et(fill_region(1022), 0, 0, ET_MAX), strict_config);
    add_case(regions, settings, set_et(peak_region(5, 5, 600, 100), 14, 19, ET_MAX), strict_config);
    add_case(regions, settings, tie_region(ET_MAX, 10), strict_config);
    for (int corner = 0; corner < 4; corner++)
      add_case(regions, settings, peak_region(corner_eta[corner], corner_phi[corner], ET_MAX, 100), strict_config);
    add_case(regions, settings, block_region(7, 10, ET_MAX, 900, 300, 200, 900, 800), strict_config);

    // threshold 1, which zero seeds miss
    add_case(regions, settings, '0, one_config);
    add_case(regions, settings, set_et('0, 7, 10, 1), one_config);
    add_case(regions, settings, set_et(set_et('0, 0, 19, 1), 14, 0, 1), one_config);

    // strip rule at equality, 8 x 752 = 4 x 1504 joins and 751 does not
    add_case(regions, settings, block_region(7, 10, 104, 100, 52, 50, 51, 50), half_config);
    add_case(regions, settings, block_region(1, 7, 104, 100, 51, 50, 52, 50), half_config);
    add_case(regions, settings, block_region(13, 12, 104, 100, 52, 50, 52, 50), half_config);
    add_case(regions, settings, peak_region(0, 0, 512, 500), half_config);
    add_case(regions, settings, peak_region(14, 19, 511, 500), half_config);

    // sums of 4,095, 4,096 and beyond
    add_case(regions, settings, block_region(7, 10, 287, 272, 0, 0, 0, 0), low_config);
    add_case(regions, settings, block_region(7, 10, 288, 272, 0, 0, 0, 0), low_config);
    add_case(regions, settings, block_region(7, 10, 300, 200, 150, 140, 150, 140), low_config);
    add_case(regions, settings, uniform_region(), low_config);
    add_case(regions, settings, uniform_region(), low_config);

    // threshold 1022
    add_case(regions, settings, set_et(set_et(fill_region(1021), 3, 3, 1022), 9, 15, ET_MAX), near_config);
    add_case(regions, settings, fill_region(1021), near_config);
    add_case(regions, settings, tie_region(1022, 6), near_config);

    run_regions(regions, settings, placed);

    saturated = 0;
    strip_ties = 0;
    corners = 0;
    foreach (regions[index]) begin
      logic [31:0] words [PASSES];
      bit found;
      passes_t model;
      region_words(index, placed[index], settings[index], words, found);
      model = find_clusters(regions[index], settings[index], 0, placed[index]);
      for (int pass = 0; pass < PASSES; pass++) begin
        logic [31:0] word;
        word = model[32*pass +: 32];
        if (word[11:0] == CLUSTER_MAX)
          saturated++;
        if ((word[15:12] == 0 || word[15:12] == 14) && (word[20:16] == 0 || word[20:16] == 19))
          corners++;
      end
    end
    if (saturated == 0 || corners == 0)
      fail($sformatf("edge cases reached %0d saturated sums and %0d corner seeds", saturated, corners));
    note($sformatf("%0d edge regions checked, %0d saturated words, %0d corner seeds", regions.size(), saturated,
                   corners));
    require_windows(regions.size() / NUM_TILES);
  endtask

  // pass-4 seeds at eta 0 and 1 against a different row 0 two regions later

  function automatic region_t low_row_region(int eta, int phi, int variant);
    region_t region;
    int peak_eta [4];
    int peak_phi [4];
    peak_eta = '{5, 6, 10, 13};
    peak_phi = '{3, 14, 8, (variant * 7) % PHI_COLUMNS};
    for (int index = 0; index < CRYSTALS; index++)
      region[10*index +: 10] = 10'($urandom_range(0, 300));
    for (int peak = 0; peak < 4; peak++)
      region = set_et(region, peak_eta[peak], peak_phi[peak], $urandom_range(900, ET_MAX));
    return set_et(region, eta, phi, $urandom_range(700, 850));
  endfunction

  task automatic test_row_reuse();
    region_t chain [NUM_TILES*10];
    int seed_phi [6];
    int sensitive;
    int crossings;
    seed_phi = '{0, 3, 10, 16, 19, 7};
    crossings = 10;

    for (int tile = 0; tile < NUM_TILES; tile++)
      for (int crossing = 0; crossing < crossings; crossing++)
        chain[tile*crossings + crossing] = low_row_region(tile < 8 ? 0 : 1, seed_phi[(tile + crossing) % 6], crossing);

    sensitive = 0;
    for (int tile = 0; tile < NUM_TILES; tile++)
      for (int crossing = 0; crossing < crossings; crossing++) begin
        passes_t own;
        own = find_clusters(chain[tile*crossings + crossing], make_config(0, 2), 0, tile);
        if (own[32*4 + 12 +: 4] != (tile < 8 ? 0 : 1))
          fail($sformatf("row reuse case tile %0d crossing %0d: pass-4 seed at eta %0d", tile, crossing,
                         own[32*4 + 12 +: 4]));
        if (crossing + 2 < crossings) begin
          region_t mixed;
          passes_t other;
          mixed = chain[tile*crossings + crossing];
          mixed[0 +: 10*PHI_COLUMNS] = chain[tile*crossings + crossing + 2][0 +: 10*PHI_COLUMNS];
          other = find_clusters(mixed, make_config(0, 2), 0, tile);
          if (other[32*4 +: 32] != own[32*4 +: 32])
            sensitive++;
        end
      end
    if (sensitive < NUM_TILES * (crossings - 2) / 2)
      fail($sformatf("only %0d row reuse cases would show a late row read", sensitive));

    bring_up(make_config(0, 2));
    wait_starts(2);
    for (int crossing = 0; crossing < crossings; crossing++)
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        push_region(tile, chain[tile*crossings + crossing], crossing);
      end
    wait_windows(crossings + 2);
    drain();

    for (int tile = 0; tile < NUM_TILES; tile++)
      for (int crossing = 0; crossing < crossings; crossing++) begin
        bit found;
        window_log_t entry;
        entry = find_window(tile, crossing, found);
        if (!found)
          fail($sformatf("row reuse region %0d of tile %0d never came out", crossing, tile));
      end
    note($sformatf("%0d pass-4 cases would differ if row 0 were read late", sensitive));
  endtask

  // first access after each reset

  task automatic fabric_reset_with(request_t during [$], request_t first, output result_t result);
    int id;
    wait_hclk(1);
    hrst_left = 10;
    wait (hresetn === 0);
    foreach (during[index]) begin
      during[index].in_reset = 1;
      void'(ahb_push(during[index]));
    end
    id = ahb_push(first);
    ahb_wait(id);
    result = ahb_results[id];
    if (result.address_hcycle != hreset_release_hcycle)
      fail($sformatf("first access after hresetn presented in hclk cycle %0d, release in %0d",
                     result.address_hcycle, hreset_release_hcycle));
  endtask

  function automatic bit window_started(int start_cycle);
    foreach (window_log[index])
      if (window_log[index].matched && window_log[index].start_cycle == start_cycle)
        return 1;
    return 0;
  endfunction

  task automatic test_reset_release();
    request_t during [$];
    result_t result;
    logic [31:0] data;
    int release_cycle;

    bring_up(make_config(40, 2));
    wait_windows(2);

    // a CONFIG write in the first cycle, CONFIG and CTRL writes refused in reset
    during.push_back(make_request(CONFIG, 1, 32'h0003_0155));
    during.push_back(make_request(CTRL, 1, 1));
    during.push_back(make_request(TILE_ERROR, 0, 0));
    fabric_reset_with(during, make_request(CONFIG, 1, 32'h0005_0077), result);
    if (!result.taken || result.error)
      fail("CONFIG write in the first hclk cycle after hresetn was not taken");
    expect_read(CONFIG, '1, 32'h0005_0077, "CONFIG written in the first cycle after hresetn");
    expect_read(CTRL, '1, 0, "CTRL write during hresetn");

    // RUN set in the first cycle starts regions with CONFIG at its reset value
    during.delete();
    during.push_back(make_request(CONFIG, 1, 32'h0002_0011));
    fabric_reset_with(during, make_request(CTRL, 1, 1), result);
    expect_read(CTRL, '1, 1, "CTRL written in the first cycle after hresetn");
    expect_read(CONFIG, '1, 0, "CONFIG write during hresetn");
    expect_core_settings(make_config(0, 0), "RUN set in the first cycle after hresetn");

    // reads in the first cycle
    during.delete();
    fabric_reset_with(during, make_request(INFO, 0, 0), result);
    if (result.rdata !== 32'(NUM_TILES))
      fail($sformatf("INFO read in the first cycle after hresetn gave %h", result.rdata));
    during.delete();
    during.push_back(make_request(CTRL, 1, 1));
    fabric_reset_with(during, make_request(CTRL, 0, 0), result);
    if (result.rdata !== 0)
      fail($sformatf("CTRL read in the first cycle after hresetn gave %h", result.rdata));
    configure(make_config(40, 2));
    wait_windows(2);

    // word 0 two cycles after rst_n rises is the first the pin registers take
    release_cycle = next_word0(cycle + 45) - 2;
    rst_from = cycle + 3;
    rst_until = release_cycle;
    wait (cycle > release_cycle + 2);
    wait_windows(3);
    if (!window_started(release_cycle + 3))
      fail($sformatf("the crossing with word 0 in the second cycle after rst_n rose (cycle %0d) started no region",
                     release_cycle + 2));

    // one cycle earlier the synchronized reset still holds the pin registers
    release_cycle = next_word0(cycle + 45) - 1;
    rst_from = cycle + 3;
    rst_until = release_cycle;
    wait (cycle > release_cycle + 2);
    wait_windows(3);
    if (window_started(release_cycle + 2))
      fail($sformatf("the crossing with word 0 in cycle %0d, while the core was in reset, started a region",
                     release_cycle + 1));
    if (!window_started(release_cycle + 32))
      fail("the crossing after a refused one started no region");

    // with test_mode the pin reaches the core registers directly, so word 0 in
    // the cycle in which rst_n rises is taken. test_mode only changes in reset.
    for (int early = 0; early < 2; early++) begin
      release_cycle = next_word0(cycle + 45) + early;
      rst_from = cycle + 3;
      rst_until = release_cycle;
      wait (cycle > rst_from + 4);
      wait_clk(1);
      test_mode = 1;
      wait (cycle > release_cycle + 2);
      wait_windows(3);
      if (early == 0 && !window_started(release_cycle + 1))
        fail($sformatf("with test_mode, the crossing with word 0 in the cycle in which rst_n rose (cycle %0d) started no region",
                       release_cycle));
      if (early == 1 && window_started(release_cycle))
        fail($sformatf("with test_mode, the crossing with word 0 in cycle %0d, while rst_n was low, started a region",
                       release_cycle - 1));
      if (early == 1 && !window_started(release_cycle + WORDS))
        fail("with test_mode, the crossing after a refused one started no region");
      rst_from = cycle + 3;
      rst_until = cycle + 40;
      wait (cycle > rst_from + 4);
      wait_clk(1);
      test_mode = 0;
      wait (cycle > rst_until + 2);
      wait_windows(2);
    end

    ahb_read(STATUS, data);
    ahb_read(TILE_ERROR, data);
    if (data !== 0)
      fail($sformatf("TILE_ERROR %h after core resets", data));
    drain();
  endtask

  // order of CTRL and CONFIG writes

  task automatic pair(request_t first, request_t second, output result_t first_result, output result_t second_result);
    int first_id;
    int second_id;
    first_id = ahb_push(first);
    second_id = ahb_push(second);
    ahb_wait(second_id);
    first_result = ahb_results[first_id];
    second_result = ahb_results[second_id];
  endtask

  // the next two regions that start after the last RUN change must use these settings
  task automatic expect_core_settings(config_t settings, string what);
    realtime since;
    int checked;
    since = run_time[run_time.size() - 1] + 3 * clk_period;
    checked = 0;
    while (checked < 2) begin
      window_log_t entry;
      wait_windows(1);
      entry = window_log[window_log.size() - 1];
      if (entry.matched && entry.start_time > since) begin
        checked++;
        if (entry.settings != settings)
          fail($sformatf("%s: region from cycle %0d used threshold %0d factor %0d, expected %0d and %0d", what,
                         entry.start_cycle, entry.settings.threshold, entry.settings.factor, settings.threshold,
                         settings.factor));
      end
    end
  endtask

  task automatic test_config_order();
    result_t first;
    result_t second;
    config_t settings [6];
    settings[0] = make_config(0, 0);
    settings[1] = make_config(1023, 7);
    settings[2] = make_config(300, 5);
    settings[3] = make_config(600, 1);
    settings[4] = make_config(50, 6);
    settings[5] = make_config(900, 3);

    bring_up(settings[0]);
    wait_windows(2);

    // RUN set, CONFIG right behind it
    ahb_write(CTRL, 0);
    wait_clk(40);
    pair(make_request(CTRL, 1, 1), make_request(CONFIG, 1, config_word(settings[1])), first, second);
    if (first.error || !second.error)
      fail("CONFIG write right behind a RUN write was not refused");
    expect_read(CONFIG, '1, config_word(settings[0]), "CONFIG after a refused write");
    expect_core_settings(settings[0], "RUN then CONFIG");

    // RUN cleared, CONFIG right behind it
    pair(make_request(CTRL, 1, 0), make_request(CONFIG, 1, config_word(settings[2])), first, second);
    if (first.error || second.error)
      fail("CONFIG write right behind clearing RUN was refused");
    expect_read(CONFIG, '1, config_word(settings[2]), "CONFIG written right after RUN cleared");
    ahb_write(CTRL, 1);
    expect_core_settings(settings[2], "RUN cleared then CONFIG");

    // CONFIG, then RUN set right behind it
    ahb_write(CTRL, 0);
    wait_clk(40);
    pair(make_request(CONFIG, 1, config_word(settings[3])), make_request(CTRL, 1, 1), first, second);
    if (first.error || second.error)
      fail("CONFIG then RUN was refused");
    expect_core_settings(settings[3], "CONFIG then RUN");

    // RUN written as 1 again before CONFIG, and RUN set and cleared before CONFIG
    pair(make_request(CTRL, 1, 1), make_request(CONFIG, 1, config_word(settings[4])), first, second);
    if (!second.error)
      fail("CONFIG write behind a second RUN write was not refused");
    begin
      int ids [3];
      ahb_write(CTRL, 0);
      ids[0] = ahb_push(make_request(CTRL, 1, 1));
      ids[1] = ahb_push(make_request(CTRL, 1, 0));
      ids[2] = ahb_push(make_request(CONFIG, 1, config_word(settings[5])));
      ahb_wait(ids[2]);
      if (ahb_results[ids[2]].error)
        fail("CONFIG write behind RUN set and cleared was refused");
      ids[0] = ahb_push(make_request(CTRL, 1, 1));
      ids[1] = ahb_push(make_request(CONFIG, 1, config_word(settings[4])));
      ids[2] = ahb_push(make_request(CONFIG, 0, 0));
      ahb_wait(ids[2]);
      if (!ahb_results[ids[1]].error || ahb_results[ids[2]].rdata !== config_word(settings[5]))
        fail("read behind a refused CONFIG write saw the refused value");
    end
    expect_core_settings(settings[5], "RUN set and cleared then CONFIG");
    drain();
  endtask

  // reconfiguration in every pass of a region in flight

  task automatic test_reconfigure();
    config_t settings [2];
    bit [5:0] reached;
    int which;
    settings[0] = make_config(0, 0);
    settings[1] = make_config(1023, 7);
    sparse_peak_max = 1000;
    reached = '0;
    which = 0;
    bring_up(settings[0]);
    wait_windows(2);

    for (int trial = 0; trial < 6; trial++) begin
      int region_start;
      realtime region_time;
      realtime rise;
      int landed;
      config_t old_settings;
      old_settings = settings[which];
      which = 1 - which;
      @(start_event);
      region_start = last_start_cycle;
      region_time = last_start_time;
      if (trial == 5) begin
        // capture forwarded with the start at which this region begins its passes
        reconfigure_after_start(settings[which]);
        landed = -1;
      end else begin
        realtime target;
        target = region_time + (32 + 6 * trial + 3 - 2.5) * clk_period;
        reconfigure_at(settings[which], target - 4.0 * HCLK_PERIOD);
        rise = run_time[run_time.size() - 1];
        landed = int'($floor(((rise - region_time) / clk_period + 2.5 - 32) / 6));
      end
      if (landed >= 0 && landed < PASSES)
        reached[landed] = 1;
      if (trial == 5)
        reached[5] = 1;
      note($sformatf("capture of the new settings during pass %0d of the region started in cycle %0d", landed,
                     region_start));
      wait_windows(3);
      begin
        bit found;
        found = 0;
        foreach (window_log[index])
          if (window_log[index].matched && window_log[index].start_cycle == region_start) begin
            found = 1;
            if (window_log[index].settings != old_settings)
              fail($sformatf("region from cycle %0d in flight took the new settings", region_start));
          end
        if (!found)
          fail($sformatf("region from cycle %0d in flight never came out", region_start));
        if (trial == 5) begin
          found = 0;
          foreach (window_log[index])
            if (window_log[index].matched && window_log[index].start_cycle == region_start + WINDOW) begin
              found = 1;
              if (window_log[index].settings != settings[which])
                fail($sformatf("region from cycle %0d did not take the capture forwarded with its start",
                               region_start + WINDOW));
            end
          if (!found)
            fail($sformatf("region from cycle %0d never came out", region_start + WINDOW));
        end
      end
    end
    if (reached != '1)
      fail($sformatf("reconfiguration reached passes %b of 5 and the arrival case", reached));
    drain();
  endtask

  // each reset alone after odd and even error counts

  task automatic tile_errors(int tile, int count);
    int word0;
    word0 = next_word0(cycle + 4);
    for (int index = 0; index < count; index++)
      inject(tile, word0 + index * WORDS + 5, INJECT_DROP_VALID);
    wait (cycle > word0 + count * WORDS + LATENCY + WINDOW);
    wait_hclk(8);
  endtask

  task automatic test_reset_alone();
    config_t settings;
    settings = make_config(60, 2);
    bring_up(settings);
    wait_windows(2);

    for (int trial = 0; trial < 4; trial++) begin
      int count;
      bit core;
      count = trial % 2 == 0 ? 1 : 2;
      core = trial < 2;
      tile_errors(7, count);
      expect_read(TILE_ERROR, '1, 32'h0000_0080, "TILE_ERROR after errors of tile 7");
      ahb_write(TILE_ERROR, 32'h0000_0080);
      expect_read(TILE_ERROR, '1, 0, "TILE_ERROR cleared");
      if (core)
        core_reset(32);
      else
        fabric_reset(8);
      wait_hclk(2);
      expect_read(TILE_ERROR, '1, 0, $sformatf("TILE_ERROR right after a %s reset with %0d errors before",
                                              core ? "core" : "fabric", count));
      expect_read(STATUS, 32'h4, 0, "LOCK_LOST after a reset");
      wait_hclk(20);
      expect_read(TILE_ERROR, '1, 0, $sformatf("TILE_ERROR after a %s reset with %0d errors before",
                                              core ? "core" : "fabric", count));
      if (!core) begin
        expect_read(STATUS, 32'h1, 1, "LOCKED after a fabric reset alone");
        expect_read(CTRL, '1, 0, "RUN after a fabric reset");
        wait_clk(120);
        configure(settings);
      end
      wait_windows(2);
    end

    // the detectors still see errors
    tile_errors(7, 1);
    expect_read(TILE_ERROR, '1, 32'h0000_0080, "TILE_ERROR after an error following the resets");
    drain();
  endtask

  // stream faults

  // from word 10 of the next crossing, some streams are delayed or silent for a
  // number of crossings, after which STATUS and TILE_ERROR are read and cleared
  task automatic stream_fault(logic [NUM_TILES-1:0] streams, int delay, bit silent, int crossings, bit restore,
                              logic [31:0] status, logic [31:0] errors, string what);
    int word0;
    word0 = next_word0(cycle + 4);
    wait (cycle >= word0 + 10);
    for (int tile = 0; tile < NUM_TILES; tile++)
      if (streams[tile]) begin
        stream_delay[tile] = delay;
        stream_silent[tile] = silent;
      end
    wait (cycle >= word0 + crossings * WORDS + 10);
    if (restore)
      clear_injections();
    wait (cycle > word0 + (crossings + 1) * WORDS + LATENCY + WINDOW);
    expect_read(STATUS, 32'h5, status, $sformatf("STATUS after %s", what));
    expect_read(TILE_ERROR, '1, errors, $sformatf("TILE_ERROR after %s", what));
    ahb_write(TILE_ERROR, '1);
    ahb_write(STATUS, 32'h4);
  endtask

  task automatic test_stream_faults();
    int word0;
    bring_up(make_config(80, 3));
    wait_windows(2);

    // spurious marker on stream 3, lost marker on stream 4, lost word on stream 6
    word0 = next_word0(cycle + 4);
    inject(3, word0 + 17, INJECT_SET_MARKER);
    inject(4, word0 + WORDS, INJECT_CLEAR_MARKER);
    inject(6, word0 + 2 * WORDS + 29, INJECT_DROP_VALID);
    wait (cycle > word0 + 3 * WORDS + LATENCY + WINDOW);
    expect_read(STATUS, 32'h5, 32'h1, "LOCKED without LOCK_LOST after single-stream faults");
    expect_read(TILE_ERROR, '1, 32'h0000_0058, "TILE_ERROR after faults on streams 3, 4 and 6");
    ahb_write(TILE_ERROR, '1);

    stream_fault(12'h020, 1, 0, 3, 1, 32'h1, 32'h020, "stream 5 slipped");
    stream_fault(12'h001, 0, 1, 2, 1, 32'h1, 32'h001, "stream 0 fell silent");
    if (lock_lost_events != 0 || phase_moves != 0)
      fail("the bench's phase model moved on a single stream");

    // five slipped streams of either half leave seven markers at phase 0 and no
    // majority at phase 1
    stream_fault(12'h01f, 1, 0, 4, 1, 32'h1, 32'h01f, "streams 0 to 4 slipped");
    stream_fault(12'hf80, 1, 0, 4, 1, 32'h1, 32'hf80, "streams 7 to 11 slipped");

    // six against six is no majority at either phase
    stream_fault(12'h03f, 1, 0, 4, 1, 32'h5, 32'h03f, "a six to six split");
    if (lock_lost_events == 0 || phase_moves != 0)
      fail($sformatf("the bench's phase model saw %0d lost locks and %0d moves on a six to six split",
                     lock_lost_events, phase_moves));

    // every stream late and then back, with a phase move on the third crossing each time
    stream_fault(12'hfff, 1, 0, 5, 0, 32'h5, 32'hfff, "every stream slipped");
    if (phase_moves != 1)
      fail($sformatf("the bench's phase model made %0d moves", phase_moves));
    stream_fault(12'hfff, 0, 0, 5, 0, 32'h5, 32'hfff, "every stream moved back");
    if (phase_moves != 2)
      fail($sformatf("the bench's phase model made %0d moves", phase_moves));
    wait_windows(2);
    drain();
  endtask

  // resets together from a random state, and during transfers between the clocks

  task automatic random_activity(int length);
    int stop;
    stop = cycle + length;
    while (cycle < stop) begin
      int choice;
      choice = $urandom_range(0, 9);
      case (choice)
        0: ahb_write(CTRL, $urandom_range(0, 1));
        1: ahb_write(CONFIG, $urandom);
        2: ahb_write(TILE_ERROR, $urandom);
        3: ahb_write(STATUS, $urandom);
        4: ahb_write(12'($urandom_range(5, 1023) * 4), $urandom);
        5: inject($urandom_range(0, NUM_TILES - 1), cycle + $urandom_range(2, 40), 1 << $urandom_range(0, 2));
        default: begin
          logic [31:0] data;
          ahb_read(12'($urandom_range(0, 6) * 4), data);
        end
      endcase
      wait_clk($urandom_range(1, 12));
    end
  endtask

  task automatic both_resets();
    fork
      core_reset(32);
      fabric_reset(8);
    join
  endtask

  // hresetn around the release of a core reset

  // hclk edges closer than this to a clk edge are not used
  localparam real EDGE_MARGIN = 0.1;

  function automatic string release_name(int offset);
    if (offset == 0)
      return "R";
    return offset < 0 ? $sformatf("R%0d", offset) : $sformatf("R+%0d", offset);
  endfunction

  // The first crossing far enough ahead whose word 0 comes two cycles after a
  // release in cycle R with an hclk rising edge inside cycle R + offset. The
  // clock phases are measured here, because the simulator rounds the clk
  // half period to the time precision.
  task automatic find_release(int offset, output int release_cycle, output realtime hclk_edge);
    realtime hclk_time;
    realtime clk_time;
    realtime period;
    int reference;
    int word0;

    @(posedge hclk);
    hclk_time = $realtime;
    wait_clk(1);
    clk_time = $realtime;
    reference = cycle;
    wait_clk(1);
    period = $realtime - clk_time;

    word0 = next_word0(cycle + 45);
    release_cycle = -1;
    hclk_edge = 0;
    for (int crossing = 0; crossing < 40 && release_cycle < 0; crossing++) begin
      realtime low;
      realtime high;
      realtime edge_time;
      low = clk_time + (word0 - 2 + offset - reference - 0.5) * period + EDGE_MARGIN;
      high = low + period - 2 * EDGE_MARGIN;
      edge_time = hclk_time + $ceil((low - hclk_time) / HCLK_PERIOD) * HCLK_PERIOD;
      if (edge_time < high) begin
        release_cycle = word0 - 2;
        hclk_edge = edge_time;
      end else
        word0 += WORDS;
    end
    if (release_cycle < 0)
      fail($sformatf("no crossing within 40 puts an hclk edge in cycle %s of a core reset release",
                     release_name(offset)));
  endtask

  // rst_n rises in cycle R, word 0 is on the pins in R+2, and the first hclk
  // edge that samples hresetn low is in R + offset. No crystal reaches the
  // threshold of 1023, so no word may carry cluster valid, and a region error
  // on one masked and one unmasked tile shows the mask in bit 31.
  task automatic release_with_fabric_reset(int offset, output bit forwarded);
    config_t settings;
    logic [NUM_TILES-1:0] mask;
    int masked_tile;
    int open_tile;
    int release_cycle;
    int word0;
    int case_start;
    int valid_words;
    int shown_errors;
    int later_windows;
    realtime hclk_edge;
    string name;

    name = $sformatf("hresetn edge in cycle %s of a core reset release", release_name(offset));
    settings = make_config(1023, 7);
    mask = $urandom_range(1, (1 << NUM_TILES) - 2);
    masked_tile = -1;
    open_tile = -1;
    for (int tile = NUM_TILES - 1; tile >= 0; tile--)
      if (mask[tile])
        masked_tile = tile;
      else
        open_tile = tile;

    // armed by a RUN rise
    if (shadow_run)
      ahb_write(CTRL, 0);
    ahb_write(TILE_MASK, 32'(mask));
    configure(settings);

    find_release(offset, release_cycle, hclk_edge);
    if (release_cycle < 0)
      return;
    word0 = release_cycle + 2;
    case_start = word0 + 1;
    inject(masked_tile, word0 + 5, INJECT_DROP_VALID);
    inject(open_tile, word0 + 7, INJECT_DROP_VALID);
    rst_from = release_cycle - 32;
    rst_until = release_cycle;

    // hresetn falls at the hclk falling edge before the chosen rising edge
    wait_until(hclk_edge - 0.875 * HCLK_PERIOD);
    hrst_left = 8;
    wait (hresetn === 0);
    @(posedge hclk);
    if (cycle != release_cycle + offset || $realtime > hclk_edge + 0.01 || $realtime < hclk_edge - 0.01)
      fail($sformatf("%s: the first hclk edge with hresetn low came in cycle %0d at %0.3f ns, planned %0d at %0.3f ns",
                     name, cycle, $realtime, release_cycle + offset, hclk_edge));
    wait (hrst_left == 0);
    wait_hclk(2);

    wait (cycle > case_start + WORDS + LATENCY + WINDOW);
    forwarded = window_started(case_start);
    if (forwarded) begin
      window_log_t entry;
      foreach (window_log[index])
        if (window_log[index].matched && window_log[index].start_cycle == case_start)
          entry = window_log[index];
      valid_words = 0;
      shown_errors = 0;
      for (int tile = 0; tile < NUM_TILES; tile++)
        for (int pass = 0; pass < PASSES; pass++) begin
          if (entry.words[tile][pass][23] !== 0)
            valid_words++;
          if (mask[tile] && entry.words[tile][pass][31] !== 0)
            shown_errors++;
        end
      if (entry.misses > 0 || valid_words > 0 || shown_errors > 0)
        fail($sformatf("%s: the crossing with word 0 in cycle %0d left %0d words unlike threshold %0d factor %0d mask %h, %0d with cluster valid and %0d of masked tiles with region error",
                       name, word0, entry.misses, settings.threshold, settings.factor, mask, valid_words,
                       shown_errors));
    end

    // nothing forwarded behind it while RUN is 0
    later_windows = 0;
    foreach (window_log[index])
      if (window_log[index].window_cycle > case_start + LATENCY - 1)
        later_windows++;
    if (later_windows > 0)
      fail($sformatf("%s: the crossings after the one from cycle %0d opened %0d windows while hresetn had cleared RUN",
                     name, word0, later_windows));
    if (forwarded)
      note($sformatf("%s: crossing with word 0 in cycle %0d forwarded", name, word0));
    else
      note($sformatf("%s: crossing with word 0 in cycle %0d not forwarded", name, word0));
    ahb_write(TILE_ERROR, '1);
  endtask

  task automatic test_reset_crossing();
    config_t settings;
    logic [31:0] data;
    settings = make_config(70, 2);
    bring_up(settings);

    for (int round = 0; round < 3; round++) begin
      random_activity(150);
      wait_clk(45);
      both_resets();
      expect_read(CTRL, '1, 0, "CTRL after both resets");
      expect_read(CONFIG, '1, 0, "CONFIG after both resets");
      expect_read(TILE_ERROR, '1, 0, "TILE_ERROR after both resets");
      expect_read(INFO, '1, NUM_TILES, "INFO after both resets");
      expect_read(TILE_MASK, '1, 0, "TILE_MASK after both resets");
      expect_read(STATUS, 32'h4, 0, "LOCK_LOST after both resets");
      settings = make_config($urandom_range(0, 1023), $urandom_range(0, 7));
      configure(settings);
      expect_core_settings(settings, "after both resets");
    end

    // rst_n asserted in each cycle of RUN passing into the core
    for (int offset = -2; offset <= 5; offset++) begin
      int id;
      realtime rise;
      ahb_write(CTRL, 0);
      wait_clk(90);
      settings = make_config($urandom_range(0, 1023), $urandom_range(0, 7));
      ahb_write(CONFIG, config_word(settings));
      id = ahb_push(make_request(CTRL, 1, 1));
      ahb_wait(id);
      rise = run_time[run_time.size() - 1];
      wait_until(rise + (offset - 0.5) * clk_period);
      core_reset(32);
      expect_core_settings(settings, $sformatf("rst_n %0d cycles after RUN rose", offset));
    end

    // hresetn asserted in each hclk cycle of RUN passing into the core
    for (int offset = 0; offset <= 3; offset++) begin
      ahb_write(CTRL, 0);
      wait_clk(90);
      ahb_write(CTRL, 1);
      wait_hclk(offset);
      fabric_reset(8);
      wait_clk(90);
      settings = make_config($urandom_range(0, 1023), $urandom_range(0, 7));
      configure(settings);
      expect_core_settings(settings, $sformatf("hresetn %0d hclk cycles after RUN rose", offset));
    end

    // hresetn in each hclk cycle of a tile error toggle passing into the hclk domain
    for (int offset = -1; offset <= 4; offset++) begin
      int word0;
      realtime toggle;
      word0 = next_word0(cycle + 4);
      inject(2, word0 + 9, INJECT_DROP_VALID);
      wait (last_start_cycle == word0 + 1);
      toggle = last_start_time + 32 * clk_period;
      wait_until(toggle + offset * HCLK_PERIOD - HCLK_PERIOD);
      fabric_reset(8);
      expect_read(TILE_ERROR, '1, 0, $sformatf("TILE_ERROR with hresetn %0d hclk cycles after the toggle",
                                              offset));
      wait_hclk(10);
      expect_read(TILE_ERROR, '1, 0, "TILE_ERROR later");
      configure(settings);
      wait_windows(1);
      tile_errors(2, 1);
      expect_read(TILE_ERROR, '1, 32'h4, "TILE_ERROR after a later error of tile 2");
      ahb_write(TILE_ERROR, 32'h4);
    end

    // rst_n in each part of the same toggle's passage
    for (int offset = 0; offset <= 15; offset += 3) begin
      int word0;
      realtime toggle;
      word0 = next_word0(cycle + 4);
      inject(2, word0 + 9, INJECT_DROP_VALID);
      wait (last_start_cycle == word0 + 1);
      toggle = last_start_time + 32 * clk_period;
      wait_until(toggle + (offset - 0.5) * clk_period);
      core_reset(32);
      wait_hclk(8);
      ahb_read(TILE_ERROR, data);
      ahb_write(TILE_ERROR, 32'h4);
      wait_hclk(10);
      expect_read(TILE_ERROR, '1, 0, $sformatf("TILE_ERROR cleared after rst_n %0d cycles after the toggle",
                                              offset));
      wait_windows(1);
      tile_errors(2, 1);
      expect_read(TILE_ERROR, '1, 32'h4, "TILE_ERROR after a later error of tile 2");
      ahb_write(TILE_ERROR, 32'h4);
    end

    // hresetn in each cycle around the release of a core reset
    begin
      int forwarded_count;
      sparse_peak_max = 1000;
      forwarded_count = 0;
      for (int offset = -2; offset <= 4; offset++) begin
        bit forwarded;
        release_with_fabric_reset(offset, forwarded);
        if (forwarded)
          forwarded_count++;
      end
      if (forwarded_count == 0)
        fail("hresetn around a core reset release: no crossing after the release was forwarded");
      sparse_peak_max = ET_MAX;
      settings = make_config(70, 2);
      configure(settings);
      expect_core_settings(settings, "RUN set after the hresetn sweep");
    end
    drain();
  endtask

  // register map

  task automatic collision_trial(int target, int observer, int write_at, output int first_set,
                                 output int target_after);
    int word0;
    int ids [16];
    realtime toggle;
    word0 = next_word0(cycle + 4);
    inject(target, word0 + 3, INJECT_DROP_VALID);
    inject(observer, word0 + 3, INJECT_DROP_VALID);
    wait (last_start_cycle == word0 + 1);
    toggle = last_start_time + 32 * clk_period;
    for (int index = 0; index < 16; index++) begin
      request_t request;
      if (index == write_at)
        request = make_request(TILE_ERROR, 1, 32'(1) << target);
      else
        request = make_request(TILE_ERROR, 0, 0);
      request.not_before = toggle - HCLK_PERIOD;
      ids[index] = ahb_push(request);
    end
    ahb_wait(ids[15]);

    first_set = -1;
    target_after = -1;
    for (int index = 0; index < 16; index++) begin
      logic [31:0] data;
      if (index == write_at)
        continue;
      data = ahb_results[ids[index]].rdata;
      if (first_set < 0 && data[observer])
        first_set = index;
      if (first_set >= 0 && !data[observer])
        fail($sformatf("TILE_ERROR bit %0d fell again in read %0d", observer, index));
      if (index < write_at && data[target] !== data[observer])
        fail($sformatf("TILE_ERROR bits %0d and %0d differ before any write: %h", target, observer, data));
      if (index == write_at + 1)
        target_after = data[target];
    end
    if (first_set < 0)
      fail("TILE_ERROR never set in a collision trial");
    wait_hclk(4);
    ahb_write(TILE_ERROR, '1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int ids [8];
    int measured;
    int wins;
    int losses;

    // reset values with the streams idle
    wait (cycle >= rst_until + 100 && hrst_left == 0);
    expect_read(CTRL, '1, 0, "CTRL reset value");
    expect_read(CONFIG, '1, 0, "CONFIG reset value");
    expect_read(STATUS, '1, 32'h2, "STATUS reset value");
    expect_read(TILE_ERROR, '1, 0, "TILE_ERROR reset value");
    expect_read(INFO, '1, NUM_TILES, "INFO");
    expect_read(TILE_MASK, '1, 0, "TILE_MASK reset value");

    // writable bits, read-only bits, unmapped addresses, ignored address and size bits
    ahb_write(CONFIG, '1);
    expect_read(CONFIG, '1, 32'h0007_03ff, "CONFIG written with all ones");
    ahb_write(CTRL, 32'hffff_fffe);
    expect_read(CTRL, '1, 0, "CTRL written with bit 0 clear");
    ahb_write(STATUS, 32'hffff_fffb);
    ahb_write(INFO, 0);
    expect_read(STATUS, '1, 32'h2, "STATUS after writes to read-only bits");
    expect_read(INFO, '1, NUM_TILES, "INFO after a write");
    ahb_write(TILE_MASK, '1);
    expect_read(TILE_MASK, '1, 32'((1 << NUM_TILES) - 1), "TILE_MASK written with all ones");
    ahb_write(TILE_MASK, 32'h0000_0a5c);
    expect_read(TILE_MASK, '1, 32'h0000_0a5c, "TILE_MASK written with a pattern");
    ahb_write(TILE_MASK | 12'h003, 32'hffff_f000);
    expect_read(TILE_MASK | 12'h001, '1, 0, "TILE_MASK through address bits 1:0");
    foreach (ids[index]) begin
      logic [11:0] addr;
      addr = index < 4 ? 12'h018 + 12'(4 * index) : 12'h800 + 12'(index * 12'h0fc);
      ahb_write(addr, '1);
      expect_read(addr, '1, 0, "unmapped address");
    end
    expect_read(CONFIG, '1, 32'h0007_03ff, "CONFIG after writes to unmapped addresses");
    ahb_write(CONFIG | 12'h003, 32'h0002_0123);
    expect_read(CONFIG | 12'h002, '1, 32'h0002_0123, "CONFIG through address bits 1:0");
    begin
      request_t request;
      request = make_request(CONFIG, 1, 32'h0005_0246);
      request.size = 3'b000;
      ids[0] = ahb_push(request);
      request = make_request(CONFIG, 1, 32'h0001_0001);
      request.trans = 2'b00;
      ids[1] = ahb_push(request);
      request = make_request(CONFIG, 1, 32'h0001_0002);
      request.trans = 2'b01;
      ids[2] = ahb_push(request);
      request = make_request(CONFIG, 1, 32'h0001_0003);
      request.sel = 0;
      request.other_wait = 2;
      ids[3] = ahb_push(request);
      ahb_wait(ids[3]);
    end
    expect_read(CONFIG, '1, 32'h0005_0246, "CONFIG after a byte write, IDLE, BUSY and unselected transfers");
    begin
      request_t request;
      request = make_request(CONFIG, 1, 32'h0004_0321);
      request.trans = 2'b11;
      ids[0] = ahb_push(request);
      ahb_wait(ids[0]);
    end
    expect_read(CONFIG, '1, 32'h0004_0321, "CONFIG after a SEQ write");

    // pipelined mix, with an ERROR behind another slave's wait states
    begin
      request_t request;
      ids[0] = ahb_push(make_request(CONFIG, 1, 32'h0003_0099));
      ids[1] = ahb_push(make_request(CONFIG, 0, 0));
      ids[2] = ahb_push(make_request(CTRL, 1, 1));
      request = make_request(12'h040, 1, 0);
      request.sel = 0;
      request.other_wait = 3;
      ids[3] = ahb_push(request);
      ids[4] = ahb_push(make_request(CONFIG, 1, 32'h0001_0001));
      ids[5] = ahb_push(make_request(CONFIG, 0, 0));
      ids[6] = ahb_push(make_request(CTRL, 1, 0));
      ids[7] = ahb_push(make_request(CTRL, 0, 0));
      ahb_wait(ids[7]);
      if (!ahb_results[ids[4]].error || ahb_results[ids[5]].rdata !== 32'h0003_0099)
        fail("CONFIG write behind another slave's wait states with RUN set");
    end

    // status levels with the streams running
    gen_on = 1;
    gen_base = next_word0(cycle);
    configure(make_config(20, 1));
    wait_windows(2);
    expect_read(STATUS, 32'h7, 32'h1, "STATUS while running");
    ahb_write(CTRL, 0);
    wait_clk(170);
    expect_read(STATUS, 32'h7, 32'h3, "STATUS idle and locked");

    // LOCK_LOST set by a crossing without markers, kept by a write of 0, cleared by W1C
    for (int tile = 0; tile < NUM_TILES; tile++)
      stream_silent[tile] = 1;
    wait_clk(WINDOW + 10);
    clear_injections();
    wait_clk(WINDOW);
    wait_hclk(8);
    expect_read(STATUS, 32'h4, 32'h4, "LOCK_LOST after a crossing without markers");
    ahb_write(STATUS, 32'h0);
    expect_read(STATUS, 32'h4, 32'h4, "LOCK_LOST after writing 0");
    ahb_write(STATUS, 32'h4);
    expect_read(STATUS, 32'h4, 32'h0, "LOCK_LOST after writing 1");

    // TILE_ERROR bits clear one at a time
    configure(make_config(20, 1));
    wait_windows(1);
    begin
      int word0;
      word0 = next_word0(cycle + 4);
      inject(1, word0 + 12, INJECT_DROP_VALID);
      inject(9, word0 + 20, INJECT_SET_MARKER);
      wait (cycle > word0 + WORDS + LATENCY + WINDOW);
      wait_hclk(8);
    end
    expect_read(TILE_ERROR, '1, 32'h0000_0202, "TILE_ERROR after errors of tiles 1 and 9");
    ahb_write(TILE_ERROR, 32'h0000_0002);
    expect_read(TILE_ERROR, '1, 32'h0000_0200, "TILE_ERROR after clearing bit 1");
    ahb_write(TILE_ERROR, 32'h0000_0000);
    expect_read(TILE_ERROR, '1, 32'h0000_0200, "TILE_ERROR after writing 0");
    ahb_write(TILE_ERROR, 32'h0000_0200);
    expect_read(TILE_ERROR, '1, 0, "TILE_ERROR after clearing bit 9");

    // W1C writes that meet the set of their bit. The set edge is measured first,
    // and a read right after a write into that edge sees the bit only if the set won.
    wins = 0;
    losses = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int first_set;
      int target_after;
      int skip;
      wait_windows(1);
      collision_trial(4, 5, 99, measured, target_after);
      wait_windows(2);
      collision_trial(4, 5, measured - 1 + trial % 2, first_set, target_after);
      if (measured < 1) begin
        note("set edge measured before the first read, trial skipped");
        continue;
      end
      if (first_set == measured + trial % 2 && target_after >= 0) begin
        if (target_after == 1)
          wins++;
        else
          losses++;
      end
      if (wins > 0 && losses > 0)
        break;
    end
    note($sformatf("W1C against a set: %0d reads show the set winning, %0d show it earlier", wins, losses));
    if (wins == 0)
      fail("no W1C write met the set of its bit with the set winning");
    drain();
  endtask

  // tile mask

  task automatic remask_at(logic [NUM_TILES-1:0] mask, realtime earliest);
    rewrite_stopped(TILE_MASK, 32'(mask), earliest);
  endtask

  // per tile, over the windows that started after a moment: words that the model
  // flags with cluster valid or region error, and output words that carry either
  int model_flagged [NUM_TILES];
  int output_flagged [NUM_TILES];
  int flag_windows;

  function automatic void count_flags(realtime after);
    flag_windows = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      model_flagged[tile] = 0;
      output_flagged[tile] = 0;
    end
    foreach (window_log[index])
      if (window_log[index].matched && window_log[index].start_time > after) begin
        flag_windows++;
        for (int tile = 0; tile < NUM_TILES; tile++)
          for (int pass = 0; pass < PASSES; pass++) begin
            if ((window_log[index].expected[tile][pass] & MASKED_FIELDS) != 0)
              model_flagged[tile]++;
            if ((window_log[index].words[tile][pass] & MASKED_FIELDS) != 0)
              output_flagged[tile]++;
          end
      end
  endfunction

  // masked tiles leave no flag, the others every flag of the model, over three windows at least
  task automatic expect_masked(logic [NUM_TILES-1:0] mask, realtime after, string what);
    int flagged;
    count_flags(after);
    while (flag_windows < 3) begin
      wait_windows(1);
      count_flags(after);
    end
    flagged = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (mask[tile]) begin
        flagged += model_flagged[tile];
        if (output_flagged[tile] != 0)
          fail($sformatf("%s: masked tile %0d left %0d words with cluster valid or region error", what, tile,
                         output_flagged[tile]));
      end else if (output_flagged[tile] != model_flagged[tile])
        fail($sformatf("%s: tile %0d left %0d flagged words, the model %0d", what, tile, output_flagged[tile],
                       model_flagged[tile]));
    end
    if (mask != '0 && flagged == 0)
      fail($sformatf("%s: the masked tiles had no flagged word to clear", what));
  endtask

  // region error on each listed stream in one crossing
  task automatic stream_errors(logic [NUM_TILES-1:0] streams);
    int word0;
    word0 = next_word0(cycle + 4);
    for (int tile = 0; tile < NUM_TILES; tile++)
      if (streams[tile])
        inject(tile, word0 + 3 + 2 * tile, INJECT_DROP_VALID);
    wait (cycle > word0 + WORDS + LATENCY + WINDOW);
    wait_hclk(8);
  endtask

  // words of the regions in error after a moment: region error on the listed tiles only
  task automatic expect_error_words(logic [NUM_TILES-1:0] errors, logic [NUM_TILES-1:0] shown, realtime after,
                                    string what);
    bit [NUM_TILES-1:0] seen;
    seen = '0;
    foreach (window_log[index])
      if (window_log[index].matched && window_log[index].start_time > after)
        for (int tile = 0; tile < NUM_TILES; tile++)
          if (window_log[index].error[tile]) begin
            seen[tile] = 1;
            for (int pass = 0; pass < PASSES; pass++)
              if (window_log[index].words[tile][pass][31] !== shown[tile] ||
                  (window_log[index].words[tile][pass][23] !== 0))
                fail($sformatf("%s: tile %0d pass %0d of a region in error left %s", what, tile, pass,
                               describe_word(window_log[index].words[tile][pass])));
          end
    if (seen != errors)
      fail($sformatf("%s: regions in error on tiles %b, expected %b", what, seen, errors));
  endtask

  task automatic test_tile_mask();
    realtime since;
    result_t first;
    result_t second;
    bring_up(make_config(60, 2));
    wait_windows(3);
    since = $realtime;
    wait_windows(3);
    expect_masked('0, since, "no tile masked");

    // tile 5 masked in mid-run
    remask_at(12'h020, 0);
    since = run_time[run_time.size() - 1];
    expect_read(TILE_MASK, '1, 32'h020, "TILE_MASK with tile 5 masked");
    wait_windows(4);
    expect_masked(12'h020, since, "tile 5 masked");

    // stream errors of the masked tile 5 and of tile 8
    ahb_write(TILE_ERROR, '1);
    since = $realtime;
    stream_errors(12'h120);
    expect_read(TILE_ERROR, '1, 32'h100, "TILE_ERROR after errors of tiles 5 and 8 with tile 5 masked");
    expect_error_words(12'h120, 12'h100, since, "errors of tiles 5 and 8 with tile 5 masked");
    ahb_write(TILE_ERROR, '1);

    // tile 5 unmasked again reports its errors
    remask_at('0, 0);
    wait_windows(1);
    since = $realtime;
    stream_errors(12'h020);
    expect_read(TILE_ERROR, '1, 32'h020, "TILE_ERROR after an error of tile 5 unmasked");
    expect_error_words(12'h020, 12'h020, since, "error of tile 5 unmasked");

    // every tile masked, with errors on two streams, and the bit of tile 5 kept until cleared
    remask_at('1, 0);
    since = run_time[run_time.size() - 1];
    expect_read(TILE_ERROR, '1, 32'h020, "TILE_ERROR bit of tile 5 after masking it");
    ahb_write(TILE_ERROR, '1);
    wait_windows(3);
    stream_errors(12'h804);
    expect_read(TILE_ERROR, '1, 0, "TILE_ERROR after errors with every tile masked");
    expect_masked('1, since, "every tile masked");
    expect_error_words(12'h804, 12'h000, since, "errors with every tile masked");

    // a write while RUN is set is refused, and one behind RUN cleared is taken
    pair(make_request(CTRL, 1, 1), make_request(TILE_MASK, 1, 32'h0f0), first, second);
    if (first.error || !second.error)
      fail("TILE_MASK write with RUN set was not refused");
    expect_read(TILE_MASK, '1, 32'(12'hfff), "TILE_MASK after a refused write");
    pair(make_request(CTRL, 1, 0), make_request(TILE_MASK, 1, 32'h0f0), first, second);
    if (first.error || second.error)
      fail("TILE_MASK write right behind clearing RUN was refused");
    since = $realtime;
    pair(make_request(TILE_MASK, 1, 32'h00f), make_request(CTRL, 1, 1), first, second);
    if (first.error || second.error)
      fail("TILE_MASK then RUN was refused");
    expect_read(TILE_MASK, '1, 32'h00f, "TILE_MASK written right before RUN");
    wait_windows(4);
    expect_masked(12'h00f, since, "tiles 0 to 3 masked");

    // the mask changed while a region is in flight, captured in the middle of its window
    for (int trial = 0; trial < 2; trial++) begin
      int region_start;
      realtime region_time;
      realtime rise;
      int under_old;
      int under_new;
      logic [NUM_TILES-1:0] mask;
      mask = trial == 0 ? '1 : '0;
      @(start_event);
      region_start = last_start_cycle;
      region_time = last_start_time;
      remask_at(mask, region_time + (47 + 15 - 4) * clk_period - 4.0 * HCLK_PERIOD);
      rise = run_time[run_time.size() - 1];
      note($sformatf("capture %0.1f cycles into the window of the region started in cycle %0d",
                     (rise - region_time) / clk_period + 4 - 47, region_start));
      wait_windows(3);
      under_old = 0;
      under_new = 0;
      foreach (window_log[index])
        if (window_log[index].matched && window_log[index].start_cycle == region_start)
          for (int tile = 0; tile < NUM_TILES; tile++)
            for (int pass = 0; pass < PASSES; pass++)
              if ((window_log[index].expected[tile][pass] & MASKED_FIELDS) != 0) begin
                if (window_log[index].masking[tile][pass] == (mask[tile] ? 0 : 1))
                  under_old++;
                if (window_log[index].masking[tile][pass] == (mask[tile] ? 1 : 0))
                  under_new++;
              end
      if (under_old == 0 || under_new == 0)
        fail($sformatf("region from cycle %0d: %0d flagged words under the old mask and %0d under the new",
                       region_start, under_old, under_new));
      expect_masked(mask, rise, $sformatf("regions after the capture of %h", mask));
    end

    // a fabric reset clears TILE_MASK, and the regions in flight keep the core's copy
    remask_at(12'h0f0, 0);
    since = run_time[run_time.size() - 1];
    expect_masked(12'h0f0, since, "tiles 4 to 7 masked");
    @(start_event);
    since = last_start_time - (2 * WINDOW + 1) * clk_period;
    fabric_reset(8);
    expect_read(TILE_MASK, '1, 0, "TILE_MASK after a fabric reset");
    wait_clk(LATENCY + 2 * WINDOW + 20);
    expect_masked(12'h0f0, since, "regions in flight at a fabric reset");

    // a core reset alone keeps TILE_MASK
    ahb_write(TILE_MASK, 32'h0a5);
    core_reset(32);
    expect_read(TILE_MASK, '1, 32'h0a5, "TILE_MASK after a core reset alone");
    ahb_write(TILE_MASK, 0);
    configure(make_config(60, 2));
    since = run_time[run_time.size() - 1];
    expect_masked('0, since, "mask cleared");
    drain();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "directed": test_directed();
      "edges": test_edges();
      "row_reuse": test_row_reuse();
      "reset_release": test_reset_release();
      "config_order": test_config_order();
      "reconfigure": test_reconfigure();
      "reset_alone": test_reset_alone();
      "stream_faults": test_stream_faults();
      "reset_crossing": test_reset_crossing();
      "registers": test_registers();
      "tile_mask": test_tile_mask();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask


  // run control

  initial begin
    int seed;
    longint limit_ns;
    rst_n = 0;
    hresetn = 0;
    xtal_data = '0;
    xtal_valid = '0;
    xtal_bx0 = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    other_ready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      stream_delay[tile] = 0;
      stream_silent[tile] = 0;
      last_pass0[tile] = -1;
      gen_current[tile] = '0;
      gen_current_tag[tile] = -1;
    end
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++)
      status_value[bit_index] = 0;
    for (int slot = 0; slot < RING; slot++) begin
      nominal_data[slot] = '0;
      nominal_valid[slot] = '0;
      nominal_bx0[slot] = '0;
      nominal_chunk[slot] = -1;
      pin_data[slot] = '0;
      pin_valid[slot] = '0;
      pin_bx0[slot] = '0;
      for (int tile = 0; tile < NUM_TILES; tile++)
        nominal_tag[slot][tile] = -1;
    end
    run_time.push_back(0);
    run_value.push_back(0);
    run_settings.push_back('0);
    run_masks.push_back('0);

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_ns = 30000;

    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run %s still busy after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL %s: %s", test_name, first_failure);
        $finish;
      end
    join_none

    run_test(test_name);

    note($sformatf("%0d windows and %0d words checked, %0d mismatches, %0d crossing starts, latency up to %0d",
                   windows_checked, words_checked, mismatches, starts_seen, max_latency));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, failures, first_failure);
    $finish;
  end

endmodule
