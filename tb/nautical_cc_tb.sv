// Nautical-CC top-level testbench

`timescale 1ns/1ps

module nautical_cc_tb;

  localparam int MAX_TILES = 512;
  localparam int CONFIGS = 4;

  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_CONTROL = 6'd1;
  localparam logic [5:0] ADDR_CLUSTER = 6'd2;
  localparam logic [5:0] ADDR_PARTITION = 6'd3;
  localparam logic [5:0] ADDR_STATUS = 6'd4;

  // cfg_clk edges at which cfg_ack must still be high after cfg_req changes:
  // the input register, the request level and two synchronizer stages back
  localparam int MIN_ACK_EDGES = 4;

  localparam int KIND_FLAT = 0;
  localparam int KIND_QUADRANT_FLAT = 1;
  localparam int KIND_RAMP = 2;
  localparam int KIND_RANDOM = 3;
  localparam int KIND_GRADIENT = 4;
  localparam int KIND_EDGE = 5;
  localparam int KIND_QUADRANTS = 6;

  // Ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  logic tile_valid;
  logic tile_ready;
  logic [127:0] tile_data;
  logic tile_last;
  logic [33:0] tile_addr;

  logic line_valid;
  logic line_ready;
  logic [127:0] line_data;
  logic [33:0] line_addr;
  logic line_last;

  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  nautical_cc dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .tile_addr  (tile_addr),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_addr  (line_addr),
    .line_last  (line_last),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state and reporting
  string test_name;
  int seed;
  int errors;
  int error_prints;
  bit finished;
  longint cycle;
  real period_ns;
  real watchdog_us;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR [%0.3f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
  endfunction

  // Random numbers, own generator so that every simulator draws the same sequence
  logic [31:0] random_state;

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [127:0] junk128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Case data
  int lanes;
  logic [31:0] lane_mask;
  int tiles;
  int configs_read;
  string case_dir;
  logic [127:0] tile_mem [0:MAX_TILES*16-1];
  logic [33:0] addr_mem [0:MAX_TILES-1];
  logic [127:0] line_mem [0:CONFIGS*MAX_TILES*4-1];
  int kind_of [0:MAX_TILES-1];
  string config_name [0:CONFIGS-1];
  int config_by_name_reset;
  int config_by_name_tuned;
  int config_by_name_single;
  int config_by_name_none;

  typedef struct packed {
    logic [31:0] control;
    logic [31:0] cluster;
    logic [31:0] partition;
  } settings_t;

  settings_t config_settings [0:CONFIGS-1];
  settings_t reset_settings;

  function automatic logic [127:0] expected_beat(int config_index, int case_index, int beat);
    return line_mem[(config_index * MAX_TILES + case_index) * 4 + beat];
  endfunction

  function automatic settings_t mask_settings(settings_t value);
    settings_t result;
    result.control = value.control & lane_mask;
    result.cluster = value.cluster & 32'h0000_03ff;
    result.partition = value.partition & 32'h03ff_03ff;
    return result;
  endfunction

  function automatic logic [31:0] lane_enable(logic [31:0] control);
    return (control == 0) ? 32'd1 : control;
  endfunction

  function automatic int config_of(settings_t value);
    for (int k = 0; k < CONFIGS; k++)
      if (config_settings[k] == value)
        return k;
    return -1;
  endfunction

  // A flat tile gives one color, choice 0 and a zero-error lane 0 under any thresholds,
  // so only the lane enable mask reaches its line.
  function automatic int predict_config(int case_index, settings_t value);
    int k;
    k = config_of(value);
    if (k >= 0 || kind_of[case_index] != KIND_FLAT)
      return k;
    for (int j = 0; j < CONFIGS; j++)
      if (lane_enable(config_settings[j].control) == lane_enable(value.control))
        return j;
    return -1;
  endfunction

  function automatic int kind_code(string name);
    case (name)
      "flat": return KIND_FLAT;
      "quadrant_flat": return KIND_QUADRANT_FLAT;
      "ramp": return KIND_RAMP;
      "random": return KIND_RANDOM;
      "gradient": return KIND_GRADIENT;
      "edge": return KIND_EDGE;
      "quadrants": return KIND_QUADRANTS;
      default: return -1;
    endcase
  endfunction

  function automatic string kind_text(int code);
    case (code)
      KIND_FLAT: return "flat";
      KIND_QUADRANT_FLAT: return "quadrant_flat";
      KIND_RAMP: return "ramp";
      KIND_RANDOM: return "random";
      KIND_GRADIENT: return "gradient";
      KIND_EDGE: return "edge";
      KIND_QUADRANTS: return "quadrants";
      default: return "unknown";
    endcase
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int count;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(text, fd) > 0)
      if (text.len() > 1 && text.getc(0) != "#")
        count++;
    $fclose(fd);
    return count;
  endfunction

  task automatic load_cases();
    int fd;
    int index;
    int matched;
    string name;
    logic [31:0] control;
    logic [31:0] cluster;
    logic [31:0] partition;
    settings_t read_settings;
    string path;

    case_dir = $sformatf("tests/cases/lanes%0d", lanes);
    note($sformatf("reading cases from %s", case_dir));

    // Read tile kinds
    path = {case_dir, "/kinds.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    tiles = 0;
    while (!$feof(fd)) begin
      matched = $fscanf(fd, "%d %s\n", index, name);
      if (matched != 2)
        break;
      if (index != tiles || tiles >= MAX_TILES) begin
        fail($sformatf("%s: unexpected tile number %0d", path, index));
        break;
      end
      kind_of[tiles] = kind_code(name);
      if (kind_of[tiles] < 0)
        fail($sformatf("%s: unknown kind %s", path, name));
      tiles++;
    end
    $fclose(fd);
    if (tiles == 0)
      fail({path, ": no tiles"});

    // Read configurations
    path = {case_dir, "/configs.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    configs_read = 0;
    config_by_name_reset = -1;
    config_by_name_tuned = -1;
    config_by_name_single = -1;
    config_by_name_none = -1;
    void'($fgets(name, fd));
    while (!$feof(fd) && configs_read < CONFIGS) begin
      matched = $fscanf(fd, "%d %s %h %h %h\n", index, name, control, cluster, partition);
      if (matched != 5)
        break;
      config_name[configs_read] = name;
      read_settings = '{control, cluster, partition};
      config_settings[configs_read] = mask_settings(read_settings);
      if (config_settings[configs_read] != read_settings)
        fail($sformatf("%s: config %s has bits outside the registers", path, name));
      case (name)
        "reset": config_by_name_reset = configs_read;
        "tuned": config_by_name_tuned = configs_read;
        "single": config_by_name_single = configs_read;
        "none": config_by_name_none = configs_read;
        default: fail($sformatf("%s: unknown config %s", path, name));
      endcase
      configs_read++;
    end
    $fclose(fd);
    if (configs_read != CONFIGS || config_by_name_reset < 0 || config_by_name_tuned < 0 ||
        config_by_name_single < 0 || config_by_name_none < 0) begin
      fail($sformatf("%s: expected configs reset, tuned, single and none", path));
      return;
    end
    if (config_settings[config_by_name_reset] != reset_settings)
      fail("config reset differs from the register reset values");

    // Read tiles, addresses and lines
    path = {case_dir, "/tiles.hex"};
    if (count_lines(path) != tiles * 16)
      fail($sformatf("%s: expected %0d lines, found %0d", path, tiles * 16, count_lines(path)));
    else
      $readmemh(path, tile_mem, 0, tiles * 16 - 1);
    path = {case_dir, "/addrs.hex"};
    if (count_lines(path) != tiles)
      fail($sformatf("%s: expected %0d lines, found %0d", path, tiles, count_lines(path)));
    else
      $readmemh(path, addr_mem, 0, tiles - 1);
    for (int k = 0; k < CONFIGS; k++) begin
      path = {case_dir, "/lines_", config_name[k], ".hex"};
      if (count_lines(path) != tiles * 4)
        fail($sformatf("%s: expected %0d lines, found %0d", path, tiles * 4, count_lines(path)));
      else
        $readmemh(path, line_mem, k * MAX_TILES * 4, k * MAX_TILES * 4 + tiles * 4 - 1);
    end

    // Check the flat-tile rule that the settings windows rely on
    for (int t = 0; t < tiles; t++)
      if (kind_of[t] == KIND_FLAT)
        for (int j = 0; j < CONFIGS; j++)
          for (int k = 0; k < CONFIGS; k++)
            if (lane_enable(config_settings[j].control) == lane_enable(config_settings[k].control))
              for (int b = 0; b < 4; b++)
                if (expected_beat(j, t, b) !== expected_beat(k, t, b))
                  fail($sformatf("flat tile %0d has different lines under %s and %s", t,
                                 config_name[j], config_name[k]));
    note($sformatf("%0d tiles, %0d configs", tiles, configs_read));
  endtask

  // Clocks
  real clk_high_ns;
  real clk_low_ns;
  real cfg_phase_ns;

  initial begin
    clk = 1'b0;
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_phase_ns = 1.0 + 0.617 * (seed % 13);
    #(cfg_phase_ns);
    forever begin
      #5 cfg_clk = 1'b1;
      #5 cfg_clk = 1'b0;
    end
  end

  // Reset tracking, clk side
  int rst_low_edges;
  bit clk_armed;
  int unknown_control_edges;
  int unknown_data_edges;
  longint unknown_control_last;
  longint unknown_data_last;

  // Tile source
  typedef struct packed {
    logic [127:0] data;
    logic [33:0] addr;
    logic last;
    logic [15:0] case_index;
    logic [5:0] pixel;
    logic [7:0] gap;
  } beat_t;

  typedef struct packed {
    logic [15:0] case_index;
    logic [7:0] count;
    logic [7:0] gap0;
    logic [7:0] gap7;
    logic [7:0] gap14;
  } request_t;

  request_t source_queue [$];
  request_t source_request;
  int source_next;
  bit source_busy;
  beat_t source_beat;
  bit source_holding;
  int source_gap;
  int source_gap_percent;
  int source_gap_max;
  bit source_pause;
  int source_tiles_sent;

  // Block framing as seen at the port
  int frame_beats;
  bit frame_discarding;
  bit frame_consistent;
  int frame_case;
  logic [33:0] frame_addr;
  longint frame_first_cycle;
  int frame_low_epoch;
  int good_count;
  int lines_count;
  int drop_count;

  // Expected lines
  typedef struct packed {
    logic [15:0] case_index;
    logic [33:0] addr;
    logic [63:0] first_cycle;
    logic [15:0] low_epoch;
    logic [31:0] sequence_number;
  } expect_t;

  expect_t expect_queue [$];
  expect_t line_current;
  int line_beat;
  bit line_unexpected;
  int candidate_epoch [$];
  int candidate_config [$];
  int lines_checked;
  int tile_sequence;

  // Settings epochs, one for every settings write
  settings_t epoch_settings [$];
  int epoch_started;
  int epoch_done;
  int last_epoch;
  bit write_in_flight;
  bit access_in_flight;
  int write_epoch;

  // What the last rst_n cut
  int cut_line_beats;
  int cut_tile_beats;
  bit cut_access;
  bit cut_write;
  logic [5:0] write_addr;
  logic [31:0] write_data;

  // Line records for figures and switch checks
  longint line_done_cycle [$];
  longint line_latency [$];
  int line_config [$];

  // Line sink
  int sink_stall_percent;
  int sink_burst_percent;
  int sink_burst_left;
  bit sink_hold;
  int stall_at_beat [0:3];

  // Previous samples for the port rules
  bit previous_valid_line;
  bit previous_ready_line;
  logic [127:0] previous_line_data;
  logic [33:0] previous_line_addr;
  logic previous_line_last;
  logic previous_tile_ready;
  bit previous_frame_open;
  bit previous_rst_low;
  bit previous_sample_valid;

  function automatic settings_t apply_write(settings_t value, logic [5:0] addr, logic [31:0] data);
    settings_t result;
    result = value;
    case (addr)
      ADDR_CONTROL: result.control = data;
      ADDR_CLUSTER: result.cluster = data;
      ADDR_PARTITION: result.partition = data;
      default: ;
    endcase
    return mask_settings(result);
  endfunction

  function automatic bit is_setting(logic [5:0] addr);
    return addr == ADDR_CONTROL || addr == ADDR_CLUSTER || addr == ADDR_PARTITION;
  endfunction

  // Drop everything in flight when the block's clk side is in reset
  function automatic void clk_reset_effect();
    settings_t pending;
    cut_line_beats = line_beat;
    cut_tile_beats = frame_beats;
    cut_access = access_in_flight;
    cut_write = write_in_flight;
    expect_queue.delete();
    line_beat = 0;
    line_unexpected = 0;
    frame_beats = 0;
    frame_discarding = 0;
    good_count = 0;
    lines_count = 0;
    drop_count = 0;
    epoch_settings.delete();
    epoch_settings.push_back(reset_settings);
    epoch_started = 0;
    epoch_done = 0;
    last_epoch = 0;
    if (write_in_flight) begin
      pending = apply_write(reset_settings, write_addr, write_data);
      epoch_settings.push_back(pending);
      epoch_started = 1;
      write_epoch = 1;
    end
  endfunction

  function automatic string beat_text(int config_index, int case_index, int beat);
    if (config_index < 0)
      return "(no prediction)";
    return $sformatf("%032h (%s)", expected_beat(config_index, case_index, beat),
                     config_name[config_index]);
  endfunction

  // Check one transferred line beat
  function automatic void check_line_beat();
    int keep_epoch [$];
    int keep_config [$];
    int first;
    int config_index;

    if (line_beat == 0) begin
      line_unexpected = 0;
      if (expect_queue.size() == 0) begin
        fail($sformatf("line at address %09h with no good tile outstanding", line_addr));
        line_unexpected = 1;
      end else begin
        line_current = expect_queue[0];
        candidate_epoch.delete();
        candidate_config.delete();
        first = int'(line_current.low_epoch);
        if (last_epoch > first)
          first = last_epoch;
        for (int e = first; e <= epoch_started; e++) begin
          config_index = predict_config(int'(line_current.case_index), epoch_settings[e]);
          if (config_index >= 0) begin
            candidate_epoch.push_back(e);
            candidate_config.push_back(config_index);
          end
        end
        if (candidate_epoch.size() == 0) begin
          fail($sformatf("tile %0d (case %0d): no settings in force are predictable",
                         line_current.sequence_number, line_current.case_index));
          line_unexpected = 1;
        end
      end
    end

    if (!line_unexpected) begin
      if (line_addr !== line_current.addr)
        fail($sformatf("tile %0d (case %0d) beat %0d: line_addr %09h, expected %09h",
                       line_current.sequence_number, line_current.case_index, line_beat,
                       line_addr, line_current.addr));
      if (line_last !== (line_beat == 3))
        fail($sformatf("tile %0d (case %0d) beat %0d: line_last %b", line_current.sequence_number,
                       line_current.case_index, line_beat, line_last));
      for (int k = 0; k < candidate_epoch.size(); k++)
        if (line_data === expected_beat(candidate_config[k], int'(line_current.case_index), line_beat)) begin
          keep_epoch.push_back(candidate_epoch[k]);
          keep_config.push_back(candidate_config[k]);
        end
      if (keep_epoch.size() == 0) begin
        fail($sformatf("tile %0d (case %0d, %s) beat %0d: line_data %032h, expected %s",
                       line_current.sequence_number, line_current.case_index,
                       kind_text(kind_of[line_current.case_index]), line_beat, line_data,
                       beat_text(candidate_config[0], int'(line_current.case_index), line_beat)));
        for (int k = 1; k < candidate_epoch.size(); k++)
          $display("  or %s", beat_text(candidate_config[k], int'(line_current.case_index), line_beat));
        line_unexpected = 1;
      end else begin
        candidate_epoch = keep_epoch;
        candidate_config = keep_config;
      end
    end

    if (line_last === 1'b1 || line_beat == 3) begin
      if (expect_queue.size() > 0 && line_beat == 3) begin
        void'(expect_queue.pop_front());
        if (!line_unexpected) begin
          last_epoch = candidate_epoch[0];
          line_config.push_back(candidate_config[0]);
        end else begin
          line_config.push_back(-1);
        end
        line_done_cycle.push_back(cycle);
        line_latency.push_back(cycle - longint'(line_current.first_cycle));
        lines_checked++;
      end
      if (line_last !== 1'b1 || line_beat != 3)
        fail($sformatf("line_last %b on beat %0d", line_last, line_beat));
      lines_count++;
      line_beat = 0;
    end else begin
      line_beat++;
    end
  endfunction

  // Framing model of the tile port
  function automatic void accept_tile_beat();
    if (frame_discarding) begin
      if (tile_last)
        frame_discarding = 0;
      return;
    end
    if (frame_beats == 0) begin
      frame_case = int'(source_beat.case_index);
      frame_addr = tile_addr;
      frame_first_cycle = cycle;
      frame_consistent = 1;
      frame_low_epoch = epoch_done;
    end
    if (int'(source_beat.case_index) != frame_case || int'(source_beat.pixel) != frame_beats)
      frame_consistent = 0;
    frame_beats++;
    if (tile_last) begin
      if (frame_beats == 16) begin
        if (!frame_consistent)
          fail("bench: a good tile is made of beats of different source tiles");
        expect_queue.push_back('{case_index: 16'(frame_case), addr: frame_addr,
                                 first_cycle: 64'(frame_first_cycle),
                                 low_epoch: 16'(frame_low_epoch),
                                 sequence_number: 32'(tile_sequence)});
        tile_sequence++;
        good_count++;
      end else begin
        drop_count++;
      end
      frame_beats = 0;
    end else if (frame_beats == 16) begin
      drop_count++;
      frame_beats = 0;
      frame_discarding = 1;
    end
  endfunction

  // Clock domain clk: port rules, monitors, source and sink
  always @(posedge clk) begin
    bit frame_open;
    bit rst_low;

    cycle++;
    rst_low = (rst_n !== 1'b1);
    rst_low_edges = rst_low ? rst_low_edges + 1 : 0;
    if (rst_low_edges == 3)
      clk_reset_effect();
    if (rst_low_edges == 4)
      clk_armed = 1;

    // Port rules
    if (clk_armed) begin
      assert (!$isunknown({tile_ready, line_valid, line_last}))
      else begin
        if (unknown_control_edges == 0)
          fail($sformatf("unknown control output: tile_ready %b line_valid %b line_last %b",
                         tile_ready, line_valid, line_last));
        unknown_control_edges++;
        unknown_control_last = cycle;
      end
      assert (!$isunknown({line_data, line_addr, scan_out}))
      else begin
        if (unknown_data_edges == 0)
          fail("unknown data output: line_data, line_addr or scan_out");
        unknown_data_edges++;
        unknown_data_last = cycle;
      end
      assert (scan_out === 9'd0)
      else fail($sformatf("scan_out %h in functional mode", scan_out));
    end
    if (rst_low_edges >= 3) begin
      assert (tile_ready === 1'b0 && line_valid === 1'b0)
      else fail($sformatf("port open in reset: tile_ready %b line_valid %b", tile_ready, line_valid));
    end
    if (clk_armed && previous_sample_valid && rst_low_edges < 3) begin
      if (previous_valid_line && !previous_ready_line) begin
        assert (line_valid === 1'b1 && line_data === previous_line_data &&
                line_addr === previous_line_addr && line_last === previous_line_last)
        else fail($sformatf("line beat changed before line_ready (beat %0d): valid %b", line_beat,
                            line_valid));
      end
      if (!rst_low && !previous_rst_low && previous_frame_open) begin
        assert (tile_ready === previous_tile_ready)
        else fail($sformatf("tile_ready changed to %b inside a tile (beat %0d)", tile_ready,
                            frame_beats));
      end
    end

    // Line output
    if (clk_armed && line_valid === 1'b1 && line_ready === 1'b0)
      stall_at_beat[line_beat]++;
    if (clk_armed && line_valid === 1'b1 && line_ready === 1'b1)
      check_line_beat();

    // Tile input
    if (source_holding && tile_ready === 1'b1) begin
      accept_tile_beat();
      if (source_beat.last)
        source_tiles_sent++;
      source_holding = 0;
      source_gap = int'(source_beat.gap);
      if (source_gap_percent > 0 && chance(source_gap_percent))
        source_gap += urange(1, source_gap_max);
    end
    if (!source_holding) begin
      if (source_gap > 0) begin
        source_gap--;
      end else begin
        if (!source_busy && source_queue.size() > 0 && !source_pause) begin
          source_request = source_queue.pop_front();
          source_next = 0;
          source_busy = 1;
        end
        if (source_busy) begin
          source_beat.data = tile_mem[int'(source_request.case_index) * 16 + source_next % 16];
          source_beat.addr = (source_next == 0) ? addr_mem[source_request.case_index] :
                             ({rand32(), rand32()} & 34'h3_ffff_ffff);
          source_beat.last = source_next == int'(source_request.count) - 1;
          source_beat.case_index = source_request.case_index;
          source_beat.pixel = 6'(source_next);
          source_beat.gap = (source_next == 0) ? source_request.gap0 :
                            (source_next == 7) ? source_request.gap7 :
                            (source_next == 14) ? source_request.gap14 : 8'd0;
          source_holding = 1;
          source_next++;
          if (source_next == int'(source_request.count))
            source_busy = 0;
        end
      end
    end
    frame_open = frame_beats != 0 || frame_discarding;

    // Samples for the next edge
    previous_valid_line = line_valid === 1'b1;
    previous_ready_line = line_ready === 1'b1;
    previous_line_data = line_data;
    previous_line_addr = line_addr;
    previous_line_last = line_last;
    previous_tile_ready = tile_ready;
    previous_frame_open = frame_open;
    previous_rst_low = rst_low;
    previous_sample_valid = clk_armed;
  end

  // Drive clk-side inputs half a cycle after the sampling edge
  always @(negedge clk) begin
    tile_valid = source_holding;
    if (source_holding) begin
      tile_data = source_beat.data;
      tile_last = source_beat.last;
      tile_addr = source_beat.addr;
    end else begin
      tile_data = junk128();
      tile_last = rand32() % 2 == 0;
      tile_addr = {rand32(), rand32()} & 34'h3_ffff_ffff;
    end

    if (sink_hold) begin
      line_ready = 1'b0;
    end else if (sink_burst_left > 0) begin
      line_ready = 1'b0;
      sink_burst_left--;
    end else if (sink_burst_percent > 0 && chance(sink_burst_percent)) begin
      line_ready = 1'b0;
      sink_burst_left = urange(4, 40);
    end else begin
      line_ready = !chance(sink_stall_percent);
    end

    scan_in = 9'(rand32());
  end

  // Clock domain cfg_clk: register port rules
  int cfg_rst_low_edges;
  int rst_low_cfg_edges;
  int cfg_quiet_edges;
  bit cfg_armed;
  logic previous_cfg_ack;
  logic [31:0] previous_cfg_rdata;

  always @(posedge cfg_clk) begin
    cfg_rst_low_edges = (cfg_rst_n !== 1'b1) ? cfg_rst_low_edges + 1 : 0;
    rst_low_cfg_edges = (rst_n !== 1'b1) ? rst_low_cfg_edges + 1 : 0;
    if (cfg_rst_low_edges == 4)
      cfg_armed = 1;
    if (cfg_rst_low_edges > 0 || rst_low_cfg_edges > 0)
      cfg_quiet_edges = 0;
    else
      cfg_quiet_edges++;

    if (cfg_armed) begin
      assert (!$isunknown({cfg_ack, cfg_rdata}))
      else fail($sformatf("unknown output: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
      assert (cfg_ack === 1'b1 || cfg_rdata === 32'd0)
      else fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_rst_low_edges >= 3 || rst_low_cfg_edges >= 3) begin
        assert (cfg_ack === 1'b0)
        else fail("cfg_ack high in reset");
      end
      if (cfg_ack === 1'b1 && previous_cfg_ack === 1'b0) begin
        assert (cfg_req === 1'b1)
        else fail("cfg_ack rose while cfg_req was low");
      end
      if (cfg_ack === 1'b0 && previous_cfg_ack === 1'b1 && cfg_quiet_edges > 3) begin
        assert (cfg_req === 1'b0)
        else fail("cfg_ack fell while cfg_req was high");
      end
      if (cfg_ack === 1'b1 && previous_cfg_ack === 1'b1) begin
        assert (cfg_rdata === previous_cfg_rdata)
        else fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    previous_cfg_ack = cfg_ack;
    previous_cfg_rdata = cfg_rdata;
  end

  // Timing helpers
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // Register master, four-phase on cfg_clk. It drops the request like the block when cfg_rst_n
  // asserts, and then returns with done low.
  real last_ack_time;
  real last_request_time;
  int cfg_hold_edges;
  bit held_in_reset;

  task automatic cfg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    bit reset_seen;
    done = 0;
    rdata = 32'd0;

    // Wait for the previous acknowledge to fall
    waited = 0;
    while (cfg_ack === 1'b1) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400) begin
        fail("cfg_ack stuck high before a request");
        return;
      end
    end

    // Raise the request
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : rand32();
    cfg_req = 1'b1;
    access_in_flight = 1;
    last_request_time = $realtime;
    if (write && is_setting(addr)) begin
      write_addr = addr;
      write_data = wdata;
      epoch_settings.push_back(apply_write(epoch_settings[epoch_settings.size() - 1], addr, wdata));
      epoch_started = epoch_settings.size() - 1;
      write_epoch = epoch_started;
      write_in_flight = 1;
    end

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        #1;
        cfg_req = 1'b0;
        access_in_flight = 0;
        if (write_in_flight) begin
          if (epoch_settings[write_epoch] != epoch_settings[write_epoch - 1])
            fail("bench: a cut write must carry the register's current value");
          epoch_done = write_epoch;
          write_in_flight = 0;
        end
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for %s of address %0d", write ? "write" : "read", addr));
        cfg_req = 1'b0;
        access_in_flight = 0;
        write_in_flight = 0;
        return;
      end
    end
    rdata = cfg_rdata;
    last_ack_time = $realtime;
    access_in_flight = 0;
    if (write_in_flight) begin
      epoch_done = write_epoch;
      write_in_flight = 0;
    end

    // Release the request and wait for the acknowledge to fall
    #1;
    held_in_reset = 0;
    if (cfg_hold_edges > 0) begin
      repeat (cfg_hold_edges) begin
        @(posedge cfg_clk);
        if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1)
          held_in_reset = 1;
      end
      #1;
    end
    cfg_req = 1'b0;
    cfg_write = rand32() % 2 == 0;
    cfg_addr = 6'(rand32());
    cfg_wdata = rand32();
    waited = 0;
    reset_seen = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1)
        reset_seen = 1;
      if (cfg_ack !== 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail("cfg_ack did not fall after cfg_req fell");
        return;
      end
    end

    // Check that the fall took the round trip through both synchronizers
    if (!reset_seen && !held_in_reset && waited < MIN_ACK_EDGES)
      fail($sformatf("cfg_ack low at cfg_clk edge %0d after cfg_req fell, before the fall could cross to clk and back",
                     waited + 1));
    done = 1;
  endtask

  task automatic cfg_read(input logic [5:0] addr, output logic [31:0] data, input bit align = 1);
    bit done;
    if (align) begin
      @(posedge cfg_clk);
      #1;
    end
    cfg_access(0, addr, 32'd0, data, done);
    if (!done)
      fail($sformatf("read of address %0d did not complete", addr));
  endtask

  task automatic cfg_write_reg(input logic [5:0] addr, input logic [31:0] data);
    bit done;
    logic [31:0] unused;
    @(posedge cfg_clk);
    #1;
    cfg_access(1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write of address %0d did not complete", addr));
  endtask

  function automatic logic [31:0] expected_register(logic [5:0] addr);
    settings_t now;
    now = epoch_settings[epoch_settings.size() - 1];
    case (addr)
      ADDR_ID: return {16'h0000, 8'h01, 8'(lanes)};
      ADDR_CONTROL: return now.control;
      ADDR_CLUSTER: return now.cluster;
      ADDR_PARTITION: return now.partition;
      ADDR_STATUS: return {8'(drop_count), 12'(lines_count), 12'(good_count)};
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_register(input logic [5:0] addr, input string what, input bit align = 1);
    logic [31:0] data;
    logic [31:0] expected;
    cfg_read(addr, data, align);
    expected = expected_register(addr);
    if (data !== expected)
      fail($sformatf("%s: address %0d reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic check_status(input string what);
    logic [31:0] data;
    logic [31:0] expected;
    cfg_read(ADDR_STATUS, data);
    expected = expected_register(ADDR_STATUS);
    if (data !== expected)
      fail($sformatf("%s: STATUS %08h (good %0d, lines %0d, dropped %0d), expected %08h", what, data,
                     data[11:0], data[23:12], data[31:24], expected));
    else
      note($sformatf("%s: STATUS good %0d, lines %0d, dropped %0d", what, data[11:0], data[23:12],
                     data[31:24]));
  endtask

  task automatic set_config(input int config_index);
    cfg_write_reg(ADDR_CLUSTER, config_settings[config_index].cluster);
    cfg_write_reg(ADDR_PARTITION, config_settings[config_index].partition);
    cfg_write_reg(ADDR_CONTROL, config_settings[config_index].control);
    note($sformatf("settings now %s", config_name[config_index]));
  endtask

  // Source queueing
  function automatic void queue_beats(int case_index, int count, int gap0, int gap7, int gap14);
    source_queue.push_back('{16'(case_index), 8'(count), 8'(gap0), 8'(gap7), 8'(gap14)});
  endfunction

  function automatic void queue_tile(int case_index);
    queue_beats(case_index, 16, 0, 0, 0);
  endfunction

  function automatic int pick_kind(int kind, int number);
    int count;
    count = 0;
    for (int t = 0; t < tiles; t++)
      if (kind_of[t] == kind) begin
        if (count == number)
          return t;
        count++;
      end
    return -1;
  endfunction

  function automatic int kind_count(int kind);
    int count;
    count = 0;
    for (int t = 0; t < tiles; t++)
      if (kind_of[t] == kind)
        count++;
    return count;
  endfunction

  function automatic void queue_kind(int kind, int count);
    for (int k = 0; k < count; k++)
      queue_tile(pick_kind(kind, k % kind_count(kind)));
  endfunction

  function automatic void queue_busy(int count);
    int t;
    for (int k = 0; k < count; k++) begin
      do t = urange(0, tiles - 1); while (kind_of[t] == KIND_FLAT);
      queue_tile(t);
    end
  endfunction

  task automatic wait_source_tiles(int count, int limit_cycles);
    int waited;
    waited = 0;
    while (source_tiles_sent < count) begin
      tick();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("source sent %0d of %0d tiles", source_tiles_sent, count));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit_cycles);
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || source_busy || source_holding || expect_queue.size() > 0 ||
           line_beat != 0) begin
      tick();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("not drained after %0d cycles: %0d tiles to send, %0d lines outstanding",
                       limit_cycles, source_queue.size() + int'(source_busy),
                       expect_queue.size()));
        return;
      end
    end
    wait_cycles(20);
    if (line_valid === 1'b1)
      fail("line_valid high with no tile outstanding");
  endtask

  // Change the settings while flat tiles are on the port, see predict_config
  task automatic switch_in_traffic(int config_index);
    int start;
    start = source_tiles_sent + source_queue.size() + int'(source_busy);
    queue_kind(KIND_FLAT, 24);
    wait_source_tiles(start + 3, 4000);
    set_config(config_index);
  endtask

  task automatic pulse_rst(real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst(real width_ns);
    cfg_rst_n = 1'b0;
    #(width_ns);
    cfg_rst_n = 1'b1;
  endtask

  // Figures
  task automatic report_throughput(string prefix, int skip);
    longint span;
    int count;
    longint worst;
    real interval;
    count = line_done_cycle.size();
    if (count < skip + 16) begin
      fail($sformatf("%0d lines are too few to measure the interval", count));
      return;
    end
    span = line_done_cycle[count - 1] - line_done_cycle[skip];
    interval = real'(span) / real'(count - 1 - skip);
    worst = 0;
    foreach (line_latency[k])
      if (line_latency[k] > worst)
        worst = line_latency[k];
    $display("FIGURE %stile_interval_cycles %0.2f", prefix, interval);
    $display("FIGURE %slatency_cycles %0d", prefix, worst);
    if (span > 16 * longint'(count - 1 - skip))
      fail($sformatf("interval %0.2f cycles over %0d lines, bound 16", interval, count - 1 - skip));
    if (worst > 136)
      fail($sformatf("latency %0d cycles, bound 136", worst));
  endtask

  // Tests
  task automatic test_workload();
    for (int pass = 0; pass < 2; pass++)
      for (int t = 0; t < tiles; t++)
        queue_tile(t);
    note($sformatf("%0d tiles back to back, output always ready", 2 * tiles));
    wait_drained(20 * tiles * 16);
    report_throughput("", 16);
    check_status("after the workload");
  endtask

  task automatic test_quadrants();
    int count;
    count = kind_count(KIND_QUADRANTS);
    for (int k = 0; k < count; k++)
      if (expected_beat(config_by_name_reset, pick_kind(KIND_QUADRANTS, k), 0)[4:3] != 2'd3)
        fail($sformatf("case %0d is not a four-partition tile", pick_kind(KIND_QUADRANTS, k)));
    queue_kind(KIND_QUADRANTS, 4 * count);
    note($sformatf("%0d four-partition tiles back to back", 4 * count));
    wait_drained(20 * 4 * count * 16);
    report_throughput("quadrant_", 8);
    check_status("after the four-partition run");
  endtask

  task automatic test_stalls();
    if (seed % 2 == 0)
      set_config(config_by_name_tuned);
    source_gap_percent = 20 + 5 * (seed % 3);
    source_gap_max = 6;
    sink_stall_percent = 35 + 10 * (seed % 3);
    sink_burst_percent = 2;
    for (int t = 0; t < tiles; t++)
      queue_tile(t);
    note($sformatf("%0d tiles, tile_valid gaps %0d%%, line_ready stalls %0d%% with bursts", tiles,
                   source_gap_percent, sink_stall_percent));
    wait_drained(60 * tiles * 16);
    for (int b = 0; b < 4; b++) begin
      note($sformatf("line_ready stalls on beat %0d: %0d cycles", b, stall_at_beat[b]));
      if (stall_at_beat[b] == 0)
        fail($sformatf("no line_ready stall on beat %0d", b));
    end
    sink_stall_percent = 0;
    sink_burst_percent = 0;
    source_gap_percent = 0;
    check_status("after stalls");
  endtask

  task automatic test_gaps();
    int lengths [5] = '{1, 2, 5, 13, 31};
    for (int t = 0; t < tiles; t++)
      queue_beats(t, 16, lengths[t % 5], lengths[(t + 1) % 5], lengths[(t + 3) % 5]);
    note($sformatf("%0d tiles with tile_valid gaps after pixels 0, 7 and 14", tiles));
    wait_drained(80 * tiles * 16);
    check_status("after gaps");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int good_before;
    int lines_before;

    // Reset values
    for (int a = 0; a <= 4; a++)
      check_register(6'(a), "reset value");

    // Writable bits
    cfg_write_reg(ADDR_CONTROL, 32'hffff_ffff);
    check_register(ADDR_CONTROL, "CONTROL all ones");
    cfg_write_reg(ADDR_CLUSTER, 32'ha5a5_a5a5);
    check_register(ADDR_CLUSTER, "CLUSTER_THRESHOLD pattern");
    cfg_write_reg(ADDR_PARTITION, 32'hffff_ffff);
    check_register(ADDR_PARTITION, "PARTITION_THRESHOLD all ones");
    cfg_write_reg(ADDR_CONTROL, 32'h0000_0000);
    cfg_write_reg(ADDR_CLUSTER, 32'h0000_0000);
    cfg_write_reg(ADDR_PARTITION, 32'h5a5a_5a5a);
    for (int a = 1; a <= 3; a++)
      check_register(6'(a), "after second pattern");

    // Read-only and unmapped addresses, leaving the reserved address 5 alone
    cfg_write_reg(ADDR_ID, 32'hffff_ffff);
    cfg_write_reg(ADDR_STATUS, 32'hffff_ffff);
    check_register(ADDR_ID, "ID after a write");
    check_register(ADDR_STATUS, "STATUS after a write");
    for (int a = 6; a < 64; a++) begin
      cfg_write_reg(6'(a), 32'hffff_ffff ^ (32'(a) << 8));
      check_register(6'(a), "unmapped address");
    end
    for (int a = 0; a <= 4; a++)
      check_register(6'(a), "after unmapped writes");
    set_config(config_by_name_reset);
    for (int a = 0; a <= 4; a++)
      check_register(6'(a), "restored");

    // Settings changes in traffic
    queue_busy(12);
    switch_in_traffic(config_by_name_single);
    queue_busy(12);
    switch_in_traffic(config_by_name_none);
    queue_busy(12);
    switch_in_traffic(config_by_name_tuned);
    queue_busy(12);

    // STATUS during traffic
    @(posedge cfg_clk);
    #1;
    good_before = good_count;
    lines_before = lines_count;
    begin
      bit done;
      cfg_access(0, ADDR_STATUS, 32'd0, data, done);
    end
    if (data[11:0] < 12'(good_before) || data[11:0] > 12'(good_count) ||
        data[23:12] < 12'(lines_before) || data[23:12] > 12'(lines_count) || data[31:24] != 0)
      fail($sformatf("STATUS in traffic %08h, good %0d..%0d, lines %0d..%0d", data, good_before,
                     good_count, lines_before, lines_count));
    switch_in_traffic(config_by_name_reset);
    queue_busy(12);
    wait_drained(40000);
    for (int a = 0; a <= 4; a++)
      check_register(6'(a), "after traffic");

    // Each config alone, with CONTROL = 0 meaning lane 0
    for (int k = 0; k < CONFIGS; k++) begin
      set_config(k);
      queue_busy(10);
      wait_drained(10000);
    end
    set_config(config_by_name_reset);
    check_status("after the register run");
  endtask

  task automatic test_reset_traffic();
    int cut_case;
    int start;

    // Mid-tile, with the source finishing the tile afterwards
    set_config(config_by_name_tuned);
    queue_busy(12);
    wait_source_tiles(8, 2000);
    while (frame_beats != 6)
      tick();
    cut_case = frame_case;
    note($sformatf("rst_n low after pixel 5 of case %0d", cut_case));
    #0.1;
    pulse_rst(41.3);
    @(posedge cfg_clk);
    #1;
    check_register(ADDR_CLUSTER, "first access after the mid-tile reset", 0);
    if (cut_tile_beats < 6 || cut_tile_beats > 8)
      fail($sformatf("the reset found %0d beats of the tile, expected 6 to 8", cut_tile_beats));
    queue_busy(12);
    wait_drained(10000);
    if (drop_count != 1)
      fail($sformatf("%0d tiles dropped after the mid-tile reset, expected 1", drop_count));
    check_status("after the mid-tile reset");

    // Mid-line, with beat 2 held by line_ready
    set_config(config_by_name_single);
    queue_busy(16);
    start = lines_checked;
    while (lines_checked < start + 4 || line_beat != 2)
      tick();
    sink_hold = 1;
    wait_cycles(3);
    note("rst_n low with a line cut after beat 1");
    #0.2;
    pulse_rst(47.9);
    @(posedge cfg_clk);
    #1;
    check_register(ADDR_PARTITION, "first access after the mid-line reset", 0);
    if (cut_line_beats != 2)
      fail($sformatf("the reset found %0d beats of the line sent, expected 2", cut_line_beats));
    sink_hold = 0;
    queue_busy(12);
    wait_drained(10000);
    check_status("after the mid-line reset");

    // No traffic at all
    note("rst_n low with no traffic");
    pulse_rst(40.0);
    @(posedge cfg_clk);
    #1;
    check_register(ADDR_STATUS, "first access after an idle reset", 0);
    queue_busy(6);
    wait_drained(5000);
    check_status("after the idle reset");
  endtask

  task automatic test_reset_access();
    logic [31:0] data;
    bit done;
    int acks_in_reset;
    real release_time;
    real access_ns;
    real latest_ns;
    real delay_ns;

    // Time a plain access from request to acknowledge
    set_config(config_by_name_tuned);
    check_register(ADDR_ID, "timed access");
    access_ns = last_ack_time - last_request_time;

    // The cfg side holds cfg_ack low from its third edge with rst_n low, so a reset
    // later than this could meet an acknowledge that was already on its way out.
    latest_ns = access_ns - 31.0;
    note($sformatf("request to acknowledge %0.1f ns, rst_n placed 2.0 to %0.1f ns after the request",
                   access_ns, latest_ns));
    if (latest_ns < 2.0)
      fail("acknowledge too fast to place a reset inside an access");

    // rst_n during reads: each returns the value after the reset
    for (int k = 0; k < 4; k++) begin
      set_config(config_by_name_tuned);
      queue_busy(10);
      wait_source_tiles(source_tiles_sent + 4, 3000);
      delay_ns = 2.0 + (latest_ns - 2.0) * k / 3.0;
      note($sformatf("rst_n low %0.1f ns into a read of CLUSTER_THRESHOLD", delay_ns));
      @(posedge cfg_clk);
      #1;
      fork
        cfg_access(0, ADDR_CLUSTER, 32'd0, data, done);
        begin
          #(delay_ns);
          pulse_rst(43.1);
          release_time = $realtime;
        end
      join
      if (!cut_access)
        fail("the reset did not find the read in flight");
      if (!done || data !== reset_settings.cluster)
        fail($sformatf("read cut by rst_n: done %b data %08h, expected %08h", done, data,
                       reset_settings.cluster));
      if (last_ack_time < release_time)
        fail("cfg_ack rose before rst_n was released");
      check_register(ADDR_PARTITION, "access after the read");
    end
    wait_drained(20000);
    check_status("after rst_n during reads");

    // rst_n during writes: each write lands after the reset
    for (int k = 0; k < 3; k++) begin
      queue_busy(10);
      wait_source_tiles(source_tiles_sent + 4, 3000);
      delay_ns = 2.0 + (latest_ns - 2.0) * k / 2.0;
      note($sformatf("rst_n low %0.1f ns into a write of CLUSTER_THRESHOLD", delay_ns));
      @(posedge cfg_clk);
      #1;
      fork
        cfg_access(1, ADDR_CLUSTER, config_settings[config_by_name_tuned].cluster, data, done);
        begin
          #(delay_ns);
          source_pause = 1;
          pulse_rst(44.6);
          release_time = $realtime;
        end
      join
      if (!cut_write)
        fail("the reset did not find the write in flight");
      if (!done)
        fail("write cut by rst_n did not complete");
      if (last_ack_time < release_time)
        fail("cfg_ack rose before rst_n was released");
      cfg_write_reg(ADDR_PARTITION, config_settings[config_by_name_tuned].partition);
      check_register(ADDR_CLUSTER, "write across rst_n");
      source_pause = 0;
    end
    wait_drained(20000);
    check_status("after rst_n during writes");

    // rst_n just before the acknowledge of a read or a write, with cfg_req held one to four
    // edges after it. An acknowledge seen at the first or second cfg_clk edge with rst_n low
    // ends the access before the reset, so no second acknowledge may follow, a write is
    // cleared by the reset, and the next reads, raised at once, return their own registers.
    acks_in_reset = 0;
    for (int k = 0; k < 16; k++) begin
      bit write;
      real fall_time;
      write = (k % 2) == 1;
      cfg_hold_edges = 0;
      set_config(config_by_name_tuned);
      delay_ns = access_ns - 4.0 - 10.0 * ((k / 2) % 2);
      note($sformatf("rst_n low %0.1f ns into a %s of CLUSTER_THRESHOLD, cfg_req held %0d edges after cfg_ack",
                     delay_ns, write ? "write" : "read", 1 + k / 4));
      @(posedge cfg_clk);
      #1;
      cfg_hold_edges = 1 + k / 4;
      fork
        cfg_access(write, ADDR_CLUSTER, config_settings[config_by_name_tuned].cluster, data, done);
        begin
          #(delay_ns);
          fall_time = $realtime;
          pulse_rst(42.0);
          release_time = $realtime;
        end
      join
      cfg_hold_edges = 0;
      if (!done)
        fail("access at the acknowledge did not complete");
      if (last_ack_time > fall_time && last_ack_time < release_time) begin
        acks_in_reset++;
        if (!write && data !== config_settings[config_by_name_tuned].cluster && data !== reset_settings.cluster)
          fail($sformatf("read acknowledged before the reset: data %08h, expected %08h or the reset value %08h",
                         data, config_settings[config_by_name_tuned].cluster, reset_settings.cluster));
        // The reset found the write unacknowledged and kept it, but it was already complete
        if (write && last_ack_time > fall_time + 3.0 * period_ns) begin
          void'(epoch_settings.pop_back());
          epoch_started = epoch_settings.size() - 1;
          epoch_done = epoch_started;
          write_epoch = epoch_started;
        end
      end
      #1;
      check_register(ADDR_PARTITION, "first read after an acknowledge met by rst_n", 0);
      #1;
      check_register(ADDR_CLUSTER, "second read after an acknowledge met by rst_n", 0);
    end
    note($sformatf("%0d of 16 acknowledges seen with rst_n low", acks_in_reset));
    if (acks_in_reset < 4)
      fail("too few acknowledges met rst_n");
    set_config(config_by_name_tuned);

    // cfg_rst_n during a write and during a read, with the clk side running on. The cut write
    // carries the value already in the register, so the lines around it stay checkable whether
    // or not it lands.
    queue_busy(60);
    wait_source_tiles(source_tiles_sent + 4, 3000);
    note("cfg_rst_n low during a write");
    @(posedge cfg_clk);
    #1;
    fork
      cfg_access(1, ADDR_CLUSTER, config_settings[config_by_name_tuned].cluster, data, done);
      begin
        #14.2;
        pulse_cfg_rst(42.0);
      end
    join
    if (done)
      fail("write completed across cfg_rst_n");
    wait (cfg_rst_n === 1'b1);
    @(posedge cfg_clk);
    #1;
    check_register(ADDR_CLUSTER, "first access after cfg_rst_n", 0);
    note("cfg_rst_n low during a read");
    @(posedge cfg_clk);
    #1;
    fork
      cfg_access(0, ADDR_PARTITION, 32'd0, data, done);
      begin
        #21.5;
        pulse_cfg_rst(40.0);
      end
    join
    if (done)
      fail("read completed across cfg_rst_n");
    wait (cfg_rst_n === 1'b1);
    @(posedge cfg_clk);
    #1;
    check_register(ADDR_PARTITION, "first access after cfg_rst_n", 0);
    check_register(ADDR_CONTROL, "second access after cfg_rst_n");
    wait_drained(20000);
    check_status("after cfg_rst_n");
  endtask

  task automatic test_framing();
    int busy;
    do busy = urange(0, tiles - 1); while (kind_of[busy] == KIND_FLAT);
    queue_busy(3);
    queue_beats(busy, 1, 0, 0, 0);
    queue_busy(2);
    queue_beats(busy, 5, 0, 0, 0);
    queue_busy(1);
    queue_beats(busy, 15, 0, 0, 0);
    queue_busy(1);
    queue_beats(busy, 17, 0, 0, 0);
    queue_busy(1);
    queue_beats(busy, 20, 3, 0, 0);
    queue_busy(1);
    queue_beats(busy, 32, 0, 0, 0);
    queue_beats(busy, 3, 0, 0, 0);
    queue_busy(4);
    note("good tiles with short tiles of 1, 5, 15 and 3 beats and long tiles of 17, 20 and 32");
    wait_drained(10000);
    if (drop_count != 7)
      fail($sformatf("%0d tiles dropped, expected 7", drop_count));
    check_status("after framing");
  endtask

  task automatic test_degenerate();
    for (int k = 0; k < CONFIGS; k++) begin
      set_config(k);
      queue_kind(KIND_FLAT, kind_count(KIND_FLAT));
      queue_kind(KIND_QUADRANT_FLAT, kind_count(KIND_QUADRANT_FLAT));
      queue_kind(KIND_RAMP, kind_count(KIND_RAMP));
      sink_stall_percent = 10 * k;
      wait_drained(20000);
    end
    sink_stall_percent = 0;
    check_status("after degenerate tiles");
  endtask

  task automatic test_idle_reset();
    // The first reset already had no traffic; look at the idle ports
    wait_cycles(20);
    if (tile_ready !== 1'b1 || line_valid !== 1'b0)
      fail($sformatf("idle after reset: tile_ready %b line_valid %b", tile_ready, line_valid));
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)
      fail($sformatf("idle after reset: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));

    // Both resets together, then rst_n alone, with no traffic
    fork
      pulse_rst(52.0);
      pulse_cfg_rst(47.0);
    join
    wait_cycles(20);
    if (tile_ready !== 1'b1 || line_valid !== 1'b0 || cfg_ack !== 1'b0)
      fail("ports not idle after the second reset");
    for (int a = 0; a <= 4; a++)
      check_register(6'(a), "after the second reset");
    queue_busy(8);
    wait_drained(5000);
    pulse_rst(40.5);
    wait_cycles(20);
    if (tile_ready !== 1'b1 || line_valid !== 1'b0 || cfg_ack !== 1'b0)
      fail("ports not idle after the third reset");
    queue_busy(8);
    wait_drained(5000);
    check_status("after idle resets");
  endtask

  task automatic test_credits();
    int blocked;
    int waited;

    sink_hold = 1;
    queue_busy(64);
    blocked = 0;
    waited = 0;
    while (blocked < 200) begin
      tick();
      blocked = (tile_valid === 1'b1 && tile_ready === 1'b0) ? blocked + 1 : 0;
      waited++;
      if (waited > 5000) begin
        fail("tile_ready never fell with the output stalled");
        break;
      end
    end
    note($sformatf("tile_ready low after %0d good tiles", good_count));
    if (good_count != 48)
      fail($sformatf("%0d tiles accepted with the output stalled, expected 48 (32 credits, 16 raw slots)",
                     good_count));
    check_status("full");
    set_config(config_by_name_single);
    sink_hold = 0;
    wait_drained(20000);
    for (int k = 0; k < line_config.size(); k++)
      if (line_config[k] != ((k < 32) ? config_by_name_reset : config_by_name_single))
        fail($sformatf("line %0d used settings %0d; the switch belongs at line 32", k, line_config[k]));
    check_status("drained");
  endtask

  // Main sequence
  initial begin
    logic [31:0] id;
    int load_errors;

    errors = 0;
    error_prints = 0;
    finished = 0;
    cycle = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_us = 120.0;

    rst_low_edges = 0;
    clk_armed = 0;
    unknown_control_edges = 0;
    unknown_data_edges = 0;
    unknown_control_last = 0;
    unknown_data_last = 0;
    cfg_rst_low_edges = 0;
    rst_low_cfg_edges = 0;
    cfg_quiet_edges = 0;
    cfg_armed = 0;
    previous_cfg_ack = 1'b0;
    previous_cfg_rdata = 32'd0;
    previous_sample_valid = 0;
    previous_valid_line = 0;
    previous_ready_line = 0;
    previous_line_data = '0;
    previous_line_addr = '0;
    previous_line_last = 1'b0;
    previous_tile_ready = 1'b0;
    previous_frame_open = 0;
    previous_rst_low = 1;
    source_queue.delete();
    source_beat = '0;
    source_request = '0;
    source_next = 0;
    source_busy = 0;
    source_holding = 0;
    source_gap = 0;
    source_gap_percent = 0;
    source_gap_max = 1;
    source_pause = 0;
    source_tiles_sent = 0;
    frame_beats = 0;
    frame_discarding = 0;
    frame_consistent = 0;
    frame_case = 0;
    frame_addr = '0;
    frame_first_cycle = 0;
    frame_low_epoch = 0;
    good_count = 0;
    lines_count = 0;
    drop_count = 0;
    expect_queue.delete();
    line_current = '0;
    line_beat = 0;
    line_unexpected = 0;
    lines_checked = 0;
    tile_sequence = 0;
    write_in_flight = 0;
    access_in_flight = 0;
    cut_line_beats = 0;
    cut_tile_beats = 0;
    cut_access = 0;
    cut_write = 0;
    write_epoch = 0;
    write_addr = '0;
    write_data = '0;
    last_ack_time = 0.0;
    last_request_time = 0.0;
    cfg_hold_edges = 0;
    sink_stall_percent = 0;
    sink_burst_percent = 0;
    sink_burst_left = 0;
    sink_hold = 0;
    for (int b = 0; b < 4; b++)
      stall_at_beat[b] = 0;
    lanes = 4;
    lane_mask = 32'hf;
    tiles = 0;
    reset_settings = '{32'hf, 32'd32, {16'd320, 16'd160}};
    epoch_settings.delete();
    epoch_settings.push_back(reset_settings);
    epoch_started = 0;
    epoch_done = 0;
    last_epoch = 0;

    // Inputs idle, both resets low from the start
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tile_valid = 1'b0;
    tile_data = '0;
    tile_last = 1'b0;
    tile_addr = '0;
    line_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (test_name == "idle_reset")
      watchdog_us = 60.0;
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    #63.7;
    cfg_rst_n = 1'b1;
    #2.9;
    rst_n = 1'b1;
    wait_cycles(8);

    // Lane count from the ID register, then the matching cases
    cfg_read(ADDR_ID, id);
    if (id[31:16] != 16'h0000 || id[15:8] != 8'h01 || id[7:0] < 3 || id[7:0] > 5)
      fail($sformatf("ID %08h: expected revision 01 and 3 to 5 lanes", id));
    lanes = (id[7:0] >= 3 && id[7:0] <= 5) ? int'(id[7:0]) : 4;
    lane_mask = (32'd1 << lanes) - 1;
    reset_settings.control = lane_mask;
    epoch_settings[0] = reset_settings;
    note($sformatf("ID %08h, %0d lanes", id, lanes));
    load_errors = errors;
    load_cases();

    if (errors == load_errors) begin
      case (test_name)
        "workload": test_workload();
        "quadrants": test_quadrants();
        "stalls": test_stalls();
        "gaps": test_gaps();
        "registers": test_registers();
        "reset_traffic": test_reset_traffic();
        "reset_access": test_reset_access();
        "framing": test_framing();
        "degenerate": test_degenerate();
        "idle_reset": test_idle_reset();
        "credits": test_credits();
        default: fail({"unknown test ", test_name});
      endcase
    end

    if (source_queue.size() != 0 || expect_queue.size() != 0)
      fail($sformatf("ended with %0d tiles unsent and %0d lines outstanding", source_queue.size(),
                     expect_queue.size()));
    if (unknown_control_edges > 0)
      note($sformatf("control outputs unknown on %0d edges, last at cycle %0d", unknown_control_edges,
                     unknown_control_last));
    if (unknown_data_edges > 0)
      note($sformatf("data outputs unknown on %0d edges, last at cycle %0d", unknown_data_edges,
                     unknown_data_last));
    note($sformatf("%0d lines checked", lines_checked));
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no end after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
