module bistre_mcc_tb;

  // SPECIFICATION
  localparam int ZONE_BEATS = 4096;
  localparam int ZONE_PIXELS = 512;
  localparam int LATENCY_LIMIT = 53;
  localparam int BIST_LIMIT = 12400;
  localparam int BIST_STEPS = 2048;  // one address sequence drives all ten memories
  localparam int BIST_ACCESSES = 6 * BIST_STEPS;  // every image bank address takes six accesses on its one port
  localparam int CORR_WORDS = 256;
  localparam int RESET_EDGES = 4;    // shortest reset, rst_n low at four rising edges
  localparam int RELEASE_EDGES = 4;  // the block leaves reset at edge F + 4
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam logic [5:0] FIRST_TAG = 6'h10;
  localparam logic [5:0] WRITE_TAG = 6'h20;
  localparam logic [5:0] READ_TAG = 6'h30;
  localparam logic [1:0] FIRST_PIXEL = 2'b01;
  localparam logic [1:0] LAST_PIXEL = 2'b10;
  localparam logic [1:0] REPLY = 2'b11;
  localparam logic [7:0] STATUS_ADDRESS = 8'h10;

  // CASE FILES
  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_RESET = 8'h02;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam int NO_ZONE = 'hFFFF;
  localparam int STIMULUS_DEPTH = 65536;
  localparam int PIXEL_DEPTH = 16384;
  localparam int REPLY_DEPTH = 4096;

  // WATCHDOG
  localparam int PROGRESS_LIMIT = 20000;
  localparam int RUN_LIMIT = 1000000;
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_en = 1'b0;
  logic        bf_valid = 1'b0;
  logic [63:0] bf_data = '0;
  logic [5:0]  bf_tag = '0;
  logic        fp_ready = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         bf_ready;
  wire         fp_valid;
  wire  [31:0] fp_data;
  wire  [1:0]  fp_tag;
  wire         bist_done;
  wire         bist_fail;
  wire  [7:0]  scan_out;

  bistre_mcc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_en   (bist_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .bf_valid  (bf_valid),
    .bf_ready  (bf_ready),
    .bf_data   (bf_data),
    .bf_tag    (bf_tag),
    .fp_valid  (fp_valid),
    .fp_ready  (fp_ready),
    .fp_data   (fp_data),
    .fp_tag    (fp_tag),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  string fault_name = "";
  int    seed = 0;
  int    stall = 0;
  int    ready_percent = 100;
  bit    long_stalls = 1'b0;
  int    bubble_percent = 0;
  bit    check_latency = 1'b0;
  bit    check_always_ready = 1'b0;
  bit    expect_bist_fail = 1'b0;
  bit    toggle_bist_en = 1'b0;

  // CLOCK
  // The edge time is taken before clk rises, so that every output change caused by the edge can be matched to it.
  real     period_ns = 11.36;
  realtime edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // CASE TABLES
  logic [96:0] stimulus [STIMULUS_DEPTH];
  logic [48:0] pixel_lines [PIXEL_DEPTH];
  logic [32:0] reply_lines [REPLY_DEPTH];
  int          stimulus_end = 0;
  int          case_zones = 0;
  int          zone_beats [65536];
  int          zone_line [65536];
  int          zone_first_item [65536];
  int          zone_last_item [65536];
  int          plain_zones [$];

  // SCOREBOARD STATE
  int          edge_count = 0;
  int          errors = 0;
  bit          armed = 1'b0;
  bit          in_reset = 1'b0;
  bit          bist_mode = 1'b0;
  int          reset_fall = 0;
  int          reset_rise = 0;
  int          reset_entry = 0;     // first edge at which the block must be in reset
  bit          direct_reset = 1'b0; // rst_n fell in scan mode
  int          resets = 0;
  int          epoch = 0;
  int          last_progress = 0;
  int          expected_pixels [$];
  logic [31:0] expected_replies [$];
  int          taken_beats [65536];
  int          zone_epoch [65536];
  int          zone_done_edge [65536];
  int          west_beats = 0;
  int          zones_expected = 0;
  int          first_done_edge = 0;
  int          last_done_edge = 0;
  int          pixels_checked = 0;
  int          replies_checked = 0;
  int          latency_count = 0;
  int          latency_max = 0;
  int          first_access_delay = 0;
  int          bist_length = 0;
  bit          east_taken = 1'b0;
  int          east_edge = 0;       // edge of the latest east transfer
  int          east_position = 0;   // pixel position of that transfer, -1 for a reply

  // Values sampled at the previous edge
  logic        rst_n_before = 1'b1;
  logic        fp_valid_before = 1'b0;
  logic        fp_ready_before = 1'b0;
  logic [31:0] fp_data_before = '0;
  logic [1:0]  fp_tag_before = '0;
  logic        bist_done_before = 1'b0;
  logic        bist_fail_before = 1'b0;

  // SOURCE STATE
  int          present_zone = NO_ZONE;
  bit          present_reply_valid = 1'b0;
  logic [31:0] present_reply = '0;
  bit          west_taken = 1'b0;
  bit          source_busy = 1'b0;
  bit          source_abort = 1'b0;
  bit          jump_request = 1'b0;
  int          reply_index = 0;

  // REPORTING
  task automatic error(input string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    $display("test %s: %0d resets, %0d beats taken, %0d zones expected, %0d pixels and %0d replies checked",
             test_name, resets, west_beats, zones_expected, pixels_checked, replies_checked);
    if (latency_count > 0)
      $display("zone latency: largest %0d cycles over %0d zones", latency_max, latency_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  function automatic logic [31:0] offset_reply(input int slot, input int value);
    logic [23:0] extended = 24'(value);
    return {8'(slot), extended};
  endfunction

  // CASE LOADING
  // Each table is one bit wider than its file's words, and that top bit stays set in every line that the file does not fill.
  task automatic load_case(input string name);
    logic [7:0]  op;
    logic [5:0]  tag;
    logic [63:0] data;
    logic [7:0]  shadow [16];
    int          zone;
    int          reads = 0;
    int          line;
    int          reply_count;
    bit          plain;

    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = {1'b1, 96'd0};
    for (int i = 0; i < PIXEL_DEPTH; i++)
      pixel_lines[i] = {1'b1, 48'd0};
    for (int i = 0; i < REPLY_DEPTH; i++)
      reply_lines[i] = {1'b1, 32'd0};
    for (int z = 0; z < 65536; z++) begin
      zone_beats[z] = 0;
      zone_line[z] = -1;
      taken_beats[z] = 0;
      zone_epoch[z] = -1;
      zone_done_edge[z] = 0;
    end
    for (int s = 0; s < 16; s++)
      shadow[s] = 8'(2 * s - 15);

    $readmemh({"tests/cases/", name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", name, ".pix"}, pixel_lines);
    $readmemh({"tests/cases/", name, ".rep"}, reply_lines);

    // Stimulus
    stimulus_end = -1;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_end < 0 && !stimulus[i][96]; i++)
      if (stimulus[i][95:88] == OP_END)
        stimulus_end = i;
    if (stimulus_end < 0)
      fatal({"tests/cases/", name, ".stim is missing or has no end marker"});

    // Zones and the offsets that apply to them
    for (int i = 0; i < stimulus_end; i++) begin
      op = stimulus[i][95:88];
      tag = stimulus[i][85:80];
      zone = int'(stimulus[i][79:64]);
      data = stimulus[i][63:0];
      if (op == OP_RESET)
        for (int s = 0; s < 16; s++)
          shadow[s] = 8'(2 * s - 15);
      if (op != OP_BEAT)
        continue;
      if (tag == WRITE_TAG && data[39:32] < 8'd16)
        shadow[data[35:32]] = data[7:0];
      if (tag == READ_TAG)
        reads++;
      if (zone == NO_ZONE)
        continue;
      if (zone_beats[zone] == 0)
        zone_first_item[zone] = i;
      zone_beats[zone]++;
      zone_last_item[zone] = i;
      if (zone_beats[zone] == ZONE_BEATS) begin
        plain = 1'b1;
        for (int s = 0; s < 16; s++)
          plain &= shadow[s] == 8'(2 * s - 15);
        if (plain)
          plain_zones.push_back(zone);
        case_zones++;
      end
    end

    // Pixels
    for (line = 0; line < PIXEL_DEPTH && !pixel_lines[line][48]; line++) begin
      zone = int'(pixel_lines[line][47:32]);
      if (line % ZONE_PIXELS == 0)
        zone_line[zone] = line;
      else if (pixel_lines[line][47:32] != pixel_lines[line - 1][47:32])
        fatal($sformatf("%s.pix: zone changes inside a zone at line %0d", name, line));
    end
    if (line != case_zones * ZONE_PIXELS)
      fatal($sformatf("%s.pix holds %0d pixels for %0d zones", name, line, case_zones));
    for (int z = 0; z < 65536; z++)
      if (zone_beats[z] != 0 && (zone_beats[z] != ZONE_BEATS || zone_line[z] < 0))
        fatal($sformatf("%s: zone %0d has %0d beats and pixel line %0d", name, z, zone_beats[z], zone_line[z]));

    // Replies
    for (reply_count = 0; reply_count < REPLY_DEPTH && !reply_lines[reply_count][32]; reply_count++)
      ;
    if (reply_count != reads)
      fatal($sformatf("%s.rep holds %0d replies for %0d reads", name, reply_count, reads));

    $display("case %s: %0d stream items, %0d zones (%0d with reset offsets), %0d replies",
             name, stimulus_end, case_zones, plain_zones.size(), reply_count);
  endtask

  task automatic fatal(input string text);
    errors++;
    $display("ERROR: %s", text);
    finish_run();
  endtask

  // MONITOR
  // Everything is sampled at the rising edge, and the bench drives its inputs at the falling edge.
  always @(posedge clk) begin
    edge_count++;
    west_taken = 1'b0;
    east_taken = 1'b0;

    // A reset that starts in scan mode has cleared the registers directly, so the block is in reset from edge E.
    if (!rst_n && rst_n_before) begin
      reset_fall = edge_count;
      reset_entry = direct_reset ? edge_count : edge_count + 2;
      direct_reset = 1'b0;
    end
    if (rst_n && !rst_n_before) begin
      reset_rise = edge_count;
      first_access_delay = 0;
      last_progress = edge_count;
    end
    rst_n_before = rst_n;
    in_reset = reset_fall > 0 && edge_count >= reset_entry && (reset_fall > reset_rise || edge_count <= reset_rise + RELEASE_EDGES);
    if (edge_count == reset_entry) begin
      armed = 1'b1;
      bist_mode = bist_en;
    end

    if (armed) begin
      check_ports();
      take_west();
      take_east();
      watch_progress();
    end else begin
      west_taken = bf_valid && bf_ready;
    end

    // The block drops everything queued once reset acts after edge E + 1.
    if (edge_count == reset_fall + 1) begin
      expected_pixels.delete();
      expected_replies.delete();
      epoch++;
    end

    fp_valid_before = fp_valid;
    fp_ready_before = fp_ready;
    fp_data_before = fp_data;
    fp_tag_before = fp_tag;
    bist_done_before = bist_done;
    bist_fail_before = bist_fail;
  end

  // Port rules
  // A rule that holds over many cycles is reported in the first cycle that breaks it.
  bit rule_broken [5] = '{default: 1'b0};

  task automatic rule(input int index, input bit broken, input string text);
    if (broken && !rule_broken[index])
      error(text);
    rule_broken[index] = broken;
  endtask

  task automatic check_ports();
    rule(0, in_reset && (bf_ready || fp_valid || bist_done || bist_fail),
         $sformatf("in reset at %s: bf_ready %b, fp_valid %b, bist_done %b, bist_fail %b",
                   reset_edge(), bf_ready, fp_valid, bist_done, bist_fail));

    rule(1, !in_reset && !bist_mode && (bist_done || bist_fail),
         $sformatf("functional mode: bist_done %b, bist_fail %b", bist_done, bist_fail));

    rule(2, !in_reset && bist_mode && (bf_ready || fp_valid),
         $sformatf("BIST mode: bf_ready %b, fp_valid %b", bf_ready, fp_valid));

    rule(3, !in_reset && bist_mode && bist_fail && !expect_bist_fail, "bist_fail high with fault-free memories");

    rule(4, check_always_ready && !in_reset && edge_count > reset_rise + RELEASE_EDGES && !bf_ready,
         "bf_ready low with the source always valid and the sink always ready");

    if (!in_reset && bist_mode)
      check_bist();

    if (fp_valid_before && !fp_ready_before && !in_reset && (!fp_valid || fp_data != fp_data_before || fp_tag != fp_tag_before))
      error($sformatf("east word %h tag %b changed to %h tag %b, valid %b, before its transfer",
                      fp_data_before, fp_tag_before, fp_data, fp_tag, fp_valid));

    if (edge_count == reset_rise + RELEASE_EDGES + 1 && !bist_mode && bf_valid && !bf_ready)
      error("bf_ready still low at edge F+5 after a reset");
  endtask

  task automatic check_bist();
    int delay;

    if (bist_done_before && !bist_done)
      error("bist_done fell before reset");

    if (bist_fail_before && !bist_fail)
      error("bist_fail fell before reset");

    if (bist_done && !bist_done_before) begin
      last_progress = edge_count;
      delay = edge_count - 1 - (reset_rise + RELEASE_EDGES);
      bist_length = delay;
      $display("bist_done rose %0d cycles after the block left reset, bist_fail %b", delay, bist_fail);
      if (delay < BIST_ACCESSES)
        error($sformatf("bist_done after %0d cycles, fewer than the %0d accesses of the test", delay, BIST_ACCESSES));
      if (expect_bist_fail && !bist_fail)
        error($sformatf("bist_done with bist_fail low, stuck-at cell in %s", fault_name));
    end

    if (!bist_done && edge_count == reset_rise + RELEASE_EDGES + BIST_LIMIT + 1)
      error($sformatf("bist_done still low %0d cycles after the block left reset", BIST_LIMIT));
  endtask

  function automatic string reset_edge();
    if (reset_fall > reset_rise)
      return $sformatf("edge E+%0d", edge_count - reset_fall);
    return $sformatf("edge F+%0d", edge_count - reset_rise);
  endfunction

  // West stream
  task automatic take_west();
    int zone;

    if (!(bf_valid && bf_ready))
      return;

    west_taken = 1'b1;
    west_beats++;
    last_progress = edge_count;
    if (first_access_delay == 0)
      first_access_delay = edge_count - reset_rise;
    if (present_reply_valid)
      expected_replies.push_back(present_reply);
    if (present_zone == NO_ZONE)
      return;

    zone = present_zone;
    if (bf_tag == FIRST_TAG) begin
      taken_beats[zone] = 0;
      zone_epoch[zone] = epoch;
    end
    taken_beats[zone]++;
    if (taken_beats[zone] != ZONE_BEATS)
      return;

    // Only a zone whose every beat came after the latest reset is owed
    zone_done_edge[zone] = edge_count;
    if (zone_epoch[zone] != epoch)
      return;
    for (int i = 0; i < ZONE_PIXELS; i++)
      expected_pixels.push_back(zone_line[zone] + i);
    zones_expected++;
    if (zones_expected == 1)
      first_done_edge = edge_count;
    last_done_edge = edge_count;
  endtask

  // East stream
  task automatic take_east();
    int          line;
    int          zone;
    int          position;
    int          latency;
    logic [1:0]  tag;
    logic [31:0] reply;

    // Zone latency, counted from the edge that took the last beat to the edge that offers the first pixel
    if (fp_valid && fp_tag == FIRST_PIXEL && (!fp_valid_before || fp_ready_before) && expected_pixels.size() > 0) begin
      line = expected_pixels[0];
      zone = int'(pixel_lines[line][47:32]);
      if (line == zone_line[zone]) begin
        latency = edge_count - 1 - zone_done_edge[zone];
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (check_latency && latency > LATENCY_LIMIT)
          error($sformatf("zone %0d: latency %0d cycles", zone, latency));
      end
    end

    // A word may be offered only once the read or the zone behind it has been taken
    if (fp_valid && (!fp_valid_before || fp_ready_before) && !in_reset) begin
      if (fp_tag == REPLY && expected_replies.size() == 0)
        error($sformatf("reply %h offered with no read outstanding", fp_data));
      if (fp_tag != REPLY && expected_pixels.size() == 0)
        error($sformatf("pixel %h tag %b offered with no zone outstanding", fp_data, fp_tag));
    end

    if (!(fp_valid && fp_ready))
      return;

    last_progress = edge_count;
    east_taken = 1'b1;
    east_edge = edge_count;
    east_position = -1;
    if (fp_tag == REPLY) begin
      if (expected_replies.size() == 0) begin
        error($sformatf("reply %h with no read outstanding", fp_data));
        return;
      end
      reply = expected_replies.pop_front();
      if (fp_data != reply)
        error($sformatf("reply: expected %h, seen %h", reply, fp_data));
      replies_checked++;
      return;
    end

    if (expected_pixels.size() == 0) begin
      error($sformatf("pixel %h tag %b with no zone outstanding", fp_data, fp_tag));
      return;
    end
    line = expected_pixels.pop_front();
    zone = int'(pixel_lines[line][47:32]);
    position = line - zone_line[zone];
    east_position = position;
    tag = position == 0 ? FIRST_PIXEL : position == ZONE_PIXELS - 1 ? LAST_PIXEL : 2'b00;
    if (fp_data != pixel_lines[line][31:0] || fp_tag != tag)
      error($sformatf("zone %0d pixel %0d: expected %h tag %b, seen %h tag %b",
                      zone, position, pixel_lines[line][31:0], tag, fp_data, fp_tag));
    pixels_checked++;
  endtask

  // Watchdog
  // A transfer on either stream, the end of a reset and the end of a self-test count as progress.
  task automatic watch_progress();
    if (edge_count - last_progress > PROGRESS_LIMIT) begin
      error($sformatf("watchdog: no transfer for %0d cycles, %0d pixels and %0d replies outstanding",
                      PROGRESS_LIMIT, expected_pixels.size(), expected_replies.size()));
      finish_run();
    end
    if (edge_count > RUN_LIMIT) begin
      error($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
  endtask

  // Outputs change only at rising edges of clk
  always @(bf_ready or fp_valid or fp_data or fp_tag or bist_done or bist_fail)
    if (armed && $realtime != edge_time)
      error($sformatf("output changed at %0.3f ns, away from a clock edge", $realtime));

  // SINK
  int stall_left = 0;
  bit sink_held = 1'b0;  // the run drives fp_ready itself

  always @(negedge clk) begin
    if (!sink_held) begin
      if (stall_left > 0)
        stall_left--;
      else if (long_stalls && $urandom_range(2999) == 0)
        stall_left = $urandom_range(3000, 300);
      fp_ready = stall_left == 0 && $urandom_range(99) < ready_percent;
    end
  end

  // SOURCE
  task automatic present(input logic [5:0] tag, input logic [63:0] data, input int zone,
                         input bit reply_valid, input logic [31:0] reply);
    bf_valid = 1'b1;
    bf_tag = tag;
    bf_data = data;
    present_zone = zone;
    present_reply_valid = reply_valid;
    present_reply = reply;
  endtask

  task automatic withdraw();
    bf_valid = 1'b0;
    present_zone = NO_ZONE;
    present_reply_valid = 1'b0;
  endtask

  // Returns at the falling edge after the transfer, or early when the run aborts the source or a reset asks for the next zone
  task automatic wait_taken(output bit jumped);
    jumped = 1'b0;
    forever begin
      @(negedge clk);
      if (west_taken || source_abort)
        break;
      if (jump_request) begin
        jump_request = 1'b0;
        jumped = 1'b1;
        break;
      end
    end
  endtask

  task automatic bubble();
    if (bubble_percent > 0 && $urandom_range(99) < bubble_percent) begin
      withdraw();
      repeat ($urandom_range(3, 1))
        @(negedge clk);
    end
  endtask

  task automatic register_access(input logic [5:0] tag, input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] reply);
    bit jumped;
    present(tag, {24'd0, address, value}, NO_ZONE, tag == READ_TAG, reply);
    wait_taken(jumped);
    withdraw();
  endtask

  // Plays the case's stream from item first to item last, applying a reset at every reset point
  task automatic play_items(input int first, input int last);
    logic [7:0]  op;
    logic [5:0]  tag;
    logic [63:0] data;
    int          zone;
    bit          read;
    bit          jumped;

    source_busy = 1'b1;
    for (int i = first; i <= last && !source_abort; i++) begin
      op = stimulus[i][95:88];
      tag = stimulus[i][85:80];
      zone = int'(stimulus[i][79:64]);
      data = stimulus[i][63:0];
      case (op)
        OP_BEAT: begin
          bubble();
          read = tag == READ_TAG;
          present(tag, data, zone, read, read ? reply_lines[reply_index][31:0] : 32'd0);
          wait_taken(jumped);
          if (read && !source_abort)
            reply_index++;
        end
        OP_IDLE: begin
          withdraw();
          repeat (data[31:0])
            @(negedge clk);
        end
        OP_RESET: begin
          // The source goes on with the next item, which must wait in reset
          withdraw();
          fork
            pulse_reset(1'b0);
          join_none
          repeat (2)
            @(negedge clk);
        end
        OP_END: ;
        default:
          fatal($sformatf("stream item %0d has op %h", i, op));
      endcase
    end
    withdraw();
    source_busy = 1'b0;
  endtask

  // Index of the zone's next image beat in the case, from item onwards
  function automatic int next_beat(input int zone, input int item);
    int i = item;
    while (i <= zone_last_item[zone] && (stimulus[i][95:88] != OP_BEAT || int'(stimulus[i][79:64]) != zone))
      i++;
    return i;
  endfunction

  task automatic present_beat(input int zone, input int item);
    present(stimulus[item][85:80], stimulus[item][63:0], zone, 1'b0, 32'd0);
  endtask

  // Plays the image beats of one zone, skipping everything else, until the end or a jump
  task automatic play_zone(input int zone, output bit jumped);
    jumped = 1'b0;
    for (int i = next_beat(zone, zone_first_item[zone]); i <= zone_last_item[zone] && !jumped; i = next_beat(zone, i + 1)) begin
      bubble();
      present_beat(zone, i);
      wait_taken(jumped);
    end
  endtask

  // Plays the zones with reset offsets in turn
  task automatic replay(input int count);
    bit jumped;

    source_busy = 1'b1;
    for (int n = 0; n < count; n++)
      play_zone(plain_zones[n % plain_zones.size()], jumped);
    withdraw();
    source_busy = 1'b0;
  endtask

  // RESETS
  // The mode is taken only during reset, so bist_en moves at random whenever no reset is under way.
  int resets_running = 0;

  always @(negedge clk)
    if (toggle_bist_en && resets_running == 0 && $urandom_range(15) == 0)
      bist_en = ~bist_en;

  // Called at a falling edge, so that E is the next rising edge. Returns after edge F + 1, when bist_en may change again.
  // With bist_en moving, it takes the other value at edge F + 2, just after the window in which the mode is taken.
  task automatic pulse_reset(input bit mode);
    resets++;
    resets_running++;
    bist_en = mode;
    rst_n = 1'b0;
    repeat (RESET_EDGES)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
    if (toggle_bist_en)
      bist_en = ~mode;
    resets_running--;
  endtask

  // Starts a reset once the source has had the given number of beats taken, and optionally moves the source to the next zone
  task automatic reset_after(input int beats, input bit jump);
    while (west_beats < beats)
      @(negedge clk);
    fork
      pulse_reset(1'b0);
    join_none
    repeat (2)
      @(negedge clk);
    jump_request = jump;
  endtask

  // The bench offers its access from edge E + 2, so the first transfer after a reset must come at edge F + 5.
  task automatic check_first_access(input string what);
    if (first_access_delay != RELEASE_EDGES + 1)
      error($sformatf("%s taken at edge F+%0d", what, first_access_delay));
  endtask

  task automatic drain();
    while (expected_pixels.size() > 0 || expected_replies.size() > 0)
      @(negedge clk);
    repeat (200)
      @(negedge clk);
  endtask

  // HANDSHAKE POINTS
  // Each point says what the streams do at edge E.
  typedef enum int {
    STREAMS_IDLE,  // nothing offered or in flight on either stream
    WEST_IDLE,     // bf_valid low from E - 2 to E in mid-zone, a read offered at E + 1
    WEST_REFUSED,  // bf_valid high and bf_ready low, with the reply queue full
    WEST_ACCEPT,   // a beat taken at E, an offset write offered at E + 1
    WEST_AFTER,    // a beat taken at E - 1, bf_valid low at E and E + 1
    EAST_IDLE,     // fp_valid low between pixels, the last one taken at E - 4 or earlier
    EAST_REFUSED,  // a pixel offered with fp_ready low at E and E + 1
    EAST_ACCEPT,   // a pixel taken at E
    EAST_AFTER     // an even pixel taken at E - 1, its odd neighbour next
  } handshake_point;

  task automatic start_reset();
    fork
      pulse_reset(1'b0);
    join_none
  endtask

  // Read at a falling edge, so it describes the coming edge
  function automatic bit east_point(input handshake_point point);
    case (point)
      EAST_IDLE: return !fp_valid && expected_pixels.size() > 0 && edge_count - east_edge >= 3;
      EAST_REFUSED, EAST_ACCEPT: return fp_valid && fp_tag != REPLY;
      EAST_AFTER: return east_taken && east_position >= 0 && east_position % 2 == 0;
      default: return 1'b1;
    endcase
  endfunction

  // Plays the zone until the given number of beats is taken, starts a reset so that edge E meets the point, and
  // returns at the falling edge before E + 2 with the source withdrawn. fp_ready is left low after a refused point.
  // A read or write taken at E + 1 must leave no trace once the block is out of reset.
  task automatic reset_at_point(input handshake_point point, input int zone, input int beats);
    int item = next_beat(zone, zone_first_item[zone]);
    int slot = 0;
    bit jumped;

    for (int n = 0; n < beats; n++) begin
      present_beat(zone, item);
      wait_taken(jumped);
      item = next_beat(zone, item + 1);
    end

    case (point)
      STREAMS_IDLE: begin
        start_reset();
        @(negedge clk);
      end

      WEST_IDLE: begin
        withdraw();
        repeat (2)
          @(negedge clk);
        start_reset();
        @(negedge clk);
        present(READ_TAG, {24'd0, 8'd0, 32'd0}, NO_ZONE, 1'b1, offset_reply(0, -15));
      end

      // Reads wait in the reply queue while fp_ready is low, until bf_ready falls
      WEST_REFUSED: begin
        fp_ready = 1'b0;
        present(READ_TAG, {24'd0, 8'(slot), 32'd0}, NO_ZONE, 1'b1, offset_reply(slot, 2 * slot - 15));
        while (bf_ready) begin
          @(negedge clk);
          if (west_taken) begin
            slot++;
            if (slot == 16)
              fatal("bf_ready still high with sixteen reads taken and fp_ready low");
            present(READ_TAG, {24'd0, 8'(slot), 32'd0}, NO_ZONE, 1'b1, offset_reply(slot, 2 * slot - 15));
          end
        end
        start_reset();
        @(negedge clk);
      end

      WEST_ACCEPT: begin
        present_beat(zone, item);
        while (!bf_ready)
          @(negedge clk);
        start_reset();
        @(negedge clk);
        present(WRITE_TAG, {24'd0, 8'd3, 32'd77}, NO_ZONE, 1'b0, 32'd0);
      end

      WEST_AFTER: begin
        withdraw();
        start_reset();
        @(negedge clk);
      end

      // The source goes on with the zone until the east stream reaches the point
      default: begin
        present_beat(zone, item);
        while (!east_point(point)) begin
          @(negedge clk);
          if (west_taken) begin
            item = next_beat(zone, item + 1);
            if (item > zone_last_item[zone])
              fatal($sformatf("zone %0d ended before the east stream reached %s", zone, point.name()));
            present_beat(zone, item);
          end
        end
        if (point == EAST_REFUSED)
          fp_ready = 1'b0;
        start_reset();
        @(negedge clk);
        if (west_taken) begin
          item = next_beat(zone, item + 1);
          present_beat(zone, item);
        end
      end
    endcase

    @(negedge clk);
    withdraw();
  endtask

  // SCAN MODE
  // The ports are not specified in scan mode, so the monitor stands down until the reset that ends it, and the memory
  // models check that no enable rises. Transfers still move the source on, so the block sees a well-formed stream.
  // The period changes 1 ns after a falling edge, while the clock process waits, so no half period is cut short.
  task automatic set_period(input real period);
    #1;
    period_ns = period;
  endtask

  task automatic scan_phase(input int cycles, input bit mode);
    real functional_period = period_ns;

    armed = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    set_period(SCAN_PERIOD_NS);
    repeat (cycles)
      @(negedge clk);

    // rst_n falls 1 ns before scan mode ends, while it still clears the registers directly, and the block must then
    // stay in reset through the change of mode.
    set_period(functional_period);
    bist_en = mode;
    rst_n = 1'b0;
    direct_reset = 1'b1;
    #1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    pulse_reset(mode);
  endtask

  // Starts a scan phase once the source has had the given number of beats taken, and moves the source to the next zone after it
  task automatic scan_after(input int beats, input int cycles);
    while (west_beats < beats)
      @(negedge clk);
    $display("scan mode for %0d cycles in mid-traffic", cycles);
    scan_phase(cycles, 1'b0);
    jump_request = 1'b1;
  endtask

  // RUNS
  task automatic run_stream();
    load_case(case_name);
    pulse_reset(1'b0);
    play_items(0, stimulus_end);
    drain();
  endtask

  task automatic run_workload();
    run_stream();
    if (zones_expected < 2)
      fatal("the workload needs at least two zones");
    $display("FIGURE zone_cycles %0g", real'(last_done_edge - first_done_edge) / (zones_expected - 1));
    $display("FIGURE zone_latency %0d", latency_max);
  endtask

  task automatic run_reset();
    int             beats;
    bit             jump;
    handshake_point point;
    string source_action [2] = '{"going on", "moved to the next zone"};

    // Reset points of the case, with the source going on
    load_case(case_name);
    if (plain_zones.size() < 2)
      fatal("the reset case needs two zones with reset offsets");
    pulse_reset(1'b0);
    play_items(0, stimulus_end);
    drain();

    // Reset alone, with a read in the first cycle after it
    register_access(WRITE_TAG, 8'd5, 32'h55, 32'd0);
    register_access(READ_TAG, 8'd5, 32'd0, offset_reply(5, 32'h55));
    drain();
    fork
      pulse_reset(1'b0);
    join_none
    repeat (2)
      @(negedge clk);
    register_access(READ_TAG, 8'd5, 32'd0, offset_reply(5, -5));
    check_first_access("read after a reset alone");
    register_access(READ_TAG, STATUS_ADDRESS, 32'd0, {STATUS_ADDRESS, 24'd0});
    drain();

    // Resets from random states, in the first zone or while it drains and the next fills
    check_latency = 1'b0;
    bubble_percent = 0;
    for (int round = 0; round < 10; round++) begin
      ready_percent = $urandom_range(90, 30);
      jump = round % 2 == 1;
      beats = $urandom_range(2 * ZONE_BEATS - 300, 300);
      fork
        reset_after(west_beats + beats, jump);
      join_none
      replay(3);
      $display("reset at beat %0d of three zones, sink ready %0d%%, source %0s", beats, ready_percent, source_action[jump]);
      check_first_access("beat after the reset");
      drain();
    end

    // Scan mode from the second zone's ascending half to the fourth zone's, which drives every functional enable of every memory
    ready_percent = 100;
    fork
      scan_after(west_beats + ZONE_BEATS + ZONE_BEATS / 4, 2 * ZONE_BEATS);
    join_none
    replay(5);
    check_first_access("beat after leaving scan mode");
    drain();

    // Resets at each point of a handshake, in the third zone while the second drains. Each is followed by an access
    // offered from edge E + 2, fp_ready high at once and two whole zones. After a west point the access is a read of
    // STATUS, so that a beat kept from before the reset would show as a second reply.
    sink_held = 1'b1;
    fp_ready = 1'b1;
    check_latency = 1'b1;
    for (int index = 0; index < point.num(); index++) begin
      point = handshake_point'(index);
      beats = point == STREAMS_IDLE ? 0 : $urandom_range(3000, 200);
      $display("reset at %s after %0d beats of a zone", point.name(), beats);
      reset_at_point(point, plain_zones[0], beats);
      fp_ready = 1'b1;
      if (point inside {[WEST_IDLE:WEST_AFTER]})
        register_access(READ_TAG, STATUS_ADDRESS, 32'd0, {STATUS_ADDRESS, 24'd0});
      play_zone(plain_zones[0], jump);
      check_first_access({"first access after a reset at ", point.name()});
      register_access(READ_TAG, STATUS_ADDRESS, 32'd0, {STATUS_ADDRESS, 8'd0, 16'd1});
      play_zone(plain_zones[1], jump);
      withdraw();
    end
    drain();
    sink_held = 1'b0;
  endtask

  // Each round starts from reset, so the case's replies and zones hold again
  task automatic run_random();
    load_case(case_name);
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        ready_percent = $urandom_range(90, 30);
      $display("round %0d: sink ready %0d%%", round, ready_percent);
      reply_index = 0;
      pulse_reset(1'b0);
      play_items(0, stimulus_end);
      drain();
    end
  endtask

  // BIST runs borrow the first zone of the workload case
  task automatic run_bist();
    int cut;

    load_case("workload");
    pulse_reset(1'b0);

    // Entry in the descending half of the second zone, while the first drains, the source still offering beats throughout
    fork
      play_items(zone_first_item[0], zone_last_item[1]);
    join_none
    while (west_beats < ZONE_BEATS + 3 * ZONE_BEATS / 4)
      @(negedge clk);
    pulse_reset(1'b1);
    while (!bist_done && edge_count <= reset_rise + RELEASE_EDGES + BIST_LIMIT + 1)
      @(negedge clk);
    repeat (300)
      @(negedge clk);

    // Entry again from BIST mode, cut by a reset shortly before the test would end, then a whole test once more
    pulse_reset(1'b1);
    cut = reset_rise + RELEASE_EDGES + bist_length - $urandom_range(64, 1);
    while (edge_count < cut)
      @(negedge clk);
    pulse_reset(1'b1);
    while (!bist_done && edge_count <= reset_rise + RELEASE_EDGES + BIST_LIMIT + 1)
      @(negedge clk);
    repeat (300)
      @(negedge clk);

    // Exit in mid-test, once while the first March element writes every memory and once while the last reads them
    for (int element = 0; element < 2; element++) begin
      pulse_reset(1'b1);
      cut = reset_rise + RELEASE_EDGES + CORR_WORDS / 2;
      if (element == 1)
        cut += bist_length - BIST_STEPS;
      while (edge_count < cut)
        @(negedge clk);
      pulse_reset(1'b0);
      repeat (100)
        @(negedge clk);
    end

    // Scan mode from the end of the first March element into the second, then a whole test once more
    pulse_reset(1'b1);
    while (edge_count < reset_rise + RELEASE_EDGES + BIST_STEPS - 100)
      @(negedge clk);
    scan_phase(800, 1'b1);
    while (!bist_done && edge_count <= reset_rise + RELEASE_EDGES + BIST_LIMIT + 1)
      @(negedge clk);
    repeat (300)
      @(negedge clk);
    source_abort = 1'b1;
    while (source_busy)
      @(negedge clk);
    source_abort = 1'b0;

    // Exit, with an access in the first cycle after it
    fork
      pulse_reset(1'b0);
    join_none
    repeat (2)
      @(negedge clk);
    if (expect_bist_fail)
      register_access(READ_TAG, STATUS_ADDRESS, 32'd0, {STATUS_ADDRESS, 24'd0});
    else
      play_items(zone_first_item[0], zone_last_item[0]);
    check_first_access("access after leaving BIST mode");
    drain();
  endtask

  // TEST SELECTION
  initial begin
    string settings;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("fault=%s", fault_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case_name = test_name;
    toggle_bist_en = test_name != "workload";

    case (test_name)
      "workload": begin
        check_latency = 1'b1;
        check_always_ready = 1'b1;
      end
      "stalls": begin
        ready_percent = 70;
        long_stalls = 1'b1;
        bubble_percent = 10;
      end
      "config": begin
        long_stalls = stall != 0;
        check_latency = stall == 0;
      end
      "phase": begin
        check_latency = 1'b1;
        check_always_ready = 1'b1;
      end
      "random": begin
        ready_percent = $urandom_range(90, 30);
        long_stalls = 1'b1;
        bubble_percent = 10;
      end
      "bist_fault":
        expect_bist_fail = 1'b1;
      "gaps", "reset", "bist", "malformed":
        check_latency = 1'b1;
      default:
        fatal({"unknown test ", test_name});
    endcase

    settings = $sformatf("test %s: sink ready %0d%%", test_name, ready_percent);
    if (long_stalls)
      settings = {settings, " with long stalls"};
    settings = {settings, $sformatf(", source bubbles %0d%%", bubble_percent)};
    if (check_latency)
      settings = {settings, ", latency checked"};
    if (toggle_bist_en)
      settings = {settings, ", bist_en moving outside reset"};
    if (fault_name != "")
      settings = {settings, ", stuck-at cell in ", fault_name};
    $display("%s", settings);

    case (test_name)
      "workload": run_workload();
      "reset": run_reset();
      "bist", "bist_fault": run_bist();
      "random": run_random();
      default: run_stream();
    endcase
    finish_run();
  end

endmodule
