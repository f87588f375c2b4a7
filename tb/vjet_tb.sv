`timescale 1ns/1ps

module vjet_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int JET_DEPTH = 4096;
  localparam int VTX_DEPTH = 2048;
  localparam int AHB_DEPTH = 256;
  localparam int EVENT_DEPTH = 2048;
  localparam int META_DEPTH = 12;

  localparam int VTX_BOUND = 120;
  localparam int VTX_BUFFER_BOUND = 90;
  localparam int JET_BOUND = 300;
  localparam int DRAIN_LIMIT = 3000;
  localparam int DRAIN_TAIL = 300;
  localparam int REPORT_LIMIT = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SEED_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_R2 = 12'h014;
  localparam logic [11:0] ADDR_WINDOW = 12'h018;
  localparam logic [11:0] ADDR_LIMIT_BASE = 12'h040;
  localparam logic [11:0] ADDR_EVENTS = 12'h080;
  localparam logic [11:0] ADDR_JETS = 12'h084;
  localparam logic [11:0] ADDR_DROP_SECTOR = 12'h088;
  localparam logic [11:0] ADDR_DROP_STORE = 12'h08C;
  localparam logic [11:0] ADDR_DROP_OVERFLOW = 12'h090;
  localparam logic [31:0] ID_VALUE = 32'h564A0100;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_CUT = 2;

  // clocks and resets
  real period_ns = 1.0;
  real hclk_ns = 4.0;
  real hclk_phase_ns = 1.37;
  real bus_drive_ns = 1.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        trk_valid = 1'b0;
  logic        trk_first = 1'b0;
  logic        trk_last = 1'b0;
  logic [63:0] trk_data = '0;
  logic        cand0_valid = 1'b0;
  logic        cand0_first = 1'b0;
  logic        cand0_last = 1'b0;
  logic [63:0] cand0_data = '0;
  logic        cand1_valid = 1'b0;
  logic        cand1_first = 1'b0;
  logic        cand1_last = 1'b0;
  logic [63:0] cand1_data = '0;

  logic        jet_valid;
  logic        jet_last;
  logic [63:0] jet_data;
  logic        vtx_valid;
  logic        vtx_none;
  logic [11:0] vtx_time;
  logic [3:0]  vtx_event;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  vjet_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .trk_valid     (trk_valid),
    .trk_first     (trk_first),
    .trk_last      (trk_last),
    .trk_data      (trk_data),
    .cand0_valid   (cand0_valid),
    .cand0_first   (cand0_first),
    .cand0_last    (cand0_last),
    .cand0_data    (cand0_data),
    .cand1_valid   (cand1_valid),
    .cand1_first   (cand1_first),
    .cand1_last    (cand1_last),
    .cand1_data    (cand1_data),
    .jet_valid     (jet_valid),
    .jet_last      (jet_last),
    .jet_data      (jet_data),
    .vtx_valid     (vtx_valid),
    .vtx_none      (vtx_none),
    .vtx_time      (vtx_time),
    .vtx_event     (vtx_event),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : fabric_clock
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(hclk_ns / 2.0);
      hclk = 1'b0;
      #(hclk_ns / 2.0);
    end
  end

  int cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // verdict
  int errors = 0;
  string test_name = "workload";
  string case_name = "";
  string case_list [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, test %s)", errors, test_name);
    end
    // the calling process may run on after $finish in some simulators, so park it here
    $finish;
    forever @(posedge clk);
  endtask

  int watchdog_cycles = 200000;

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        finish_bench();
      end
    end
  end

  // word helpers
  function automatic logic [67:0] stream_field(input logic valid, input logic first, input logic last,
                                               input logic [63:0] data);
    return {1'b0, valid, first, last, data};
  endfunction

  function automatic logic [63:0] make_word(input int pt, input int eta, input int phi, input int time_value,
                                            input int code, input logic [8:0] reserved);
    logic [63:0] word;
    word[15:0] = 16'(pt);
    word[27:16] = 12'(eta);
    word[38:28] = 11'(phi);
    word[50:39] = 12'(time_value);
    word[54:51] = 4'(code);
    word[63:55] = reserved;
    return word;
  endfunction

  function automatic logic [63:0] make_jet(input int pt, input int eta, input int phi, input int members,
                                           input int tile, input int rank, input int event_number);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'(pt);
    word[27:16] = 12'(eta);
    word[38:28] = 11'(phi);
    word[44:39] = 6'(members);
    word[47:45] = 3'(tile);
    word[50:48] = 3'(rank);
    word[54:51] = 4'(event_number);
    return word;
  endfunction

  function automatic string describe_jet(input logic [64:0] word);
    return $sformatf("last=%0d pt=%0d eta=%0d phi=%0d members=%0d tile=%0d rank=%0d event=%0d top=%03h",
                     word[64], word[15:0], $signed(word[27:16]), $signed(word[38:28]), word[44:39],
                     word[47:45], word[50:48], word[54:51], word[63:55]);
  endfunction

  function automatic string describe_vtx(input logic [19:0] word);
    return $sformatf("none=%0d time=%0d event=%0d", word[16], $signed(word[15:4]), word[3:0]);
  endfunction

  // stimulus drive
  logic [203:0] play_lines [$];
  int stim_base = 0;
  bit stim_started = 1'b0;
  bit stim_done = 1'b0;

  task automatic drive_line(input logic [203:0] line);
    {trk_valid, trk_first, trk_last, trk_data} = line[202:136];
    {cand0_valid, cand0_first, cand0_last, cand0_data} = line[134:68];
    {cand1_valid, cand1_first, cand1_last, cand1_data} = line[66:0];
  endtask

  function automatic bit line_has_word(input int index);
    logic [203:0] line;
    if (!stim_started || stim_done || index < 0 || index >= play_lines.size()) begin
      return 1'b0;
    end
    line = play_lines[index];
    return line[202] | line[134] | line[66];
  endfunction

  // expected outputs and monitor
  logic [19:0] expected_vtx [$];
  logic [65:0] expected_jet [$];
  int vtx_reference [$];
  int frame_reference [$];
  int vtx_read = 0;
  int jet_read = 0;
  int vtx_reference_read = 0;
  int frame_reference_read = 0;
  int vtx_since_reset = 0;
  int frames_since_reset = 0;
  int unexpected_outputs = 0;
  int vtx_mismatches = 0;
  int jet_mismatches = 0;
  int worst_vtx_latency = 0;
  int worst_jet_latency = 0;
  int jet_last_cycles [$];
  bit latency_bounded = 1'b0;
  bit monitor_enabled = 1'b0;
  bit verbose = 1'b0;
  bit outputs_ignored = 1'b0;

  task automatic abandon_expected();
    vtx_read = expected_vtx.size();
    jet_read = expected_jet.size();
    vtx_reference_read = vtx_reference.size();
    frame_reference_read = frame_reference.size();
  endtask

  task automatic observe_vtx();
    logic [19:0] seen;
    int latency;
    seen = {3'b000, vtx_none, vtx_time, vtx_event};
    if ($isunknown(seen)) begin
      fail($sformatf("vtx word %0d has unknown bits", vtx_read));
    end
    if (vtx_read >= expected_vtx.size()) begin
      unexpected_outputs++;
      fail($sformatf("unexpected vtx word (%0d expected so far): %s", expected_vtx.size(), describe_vtx(seen)));
    end else if (expected_vtx[vtx_read][17]) begin
      vtx_read++;
    end else begin
      if (seen !== expected_vtx[vtx_read]) begin
        vtx_mismatches++;
        if (vtx_mismatches <= REPORT_LIMIT) begin
          fail($sformatf("vtx word %0d: expected %s, seen %s", vtx_read, describe_vtx(expected_vtx[vtx_read]),
                         describe_vtx(seen)));
        end else begin
          errors++;
        end
      end
      vtx_read++;
    end
    if (vtx_event !== 4'(vtx_since_reset)) begin
      fail($sformatf("vtx word %0d after reset carries event %0d, pairing expects %0d", vtx_since_reset,
                     vtx_event, vtx_since_reset % 16));
    end
    vtx_since_reset++;
    if (vtx_reference_read < vtx_reference.size()) begin
      if (vtx_reference[vtx_reference_read] >= 0) begin
        latency = cycle - (stim_base + vtx_reference[vtx_reference_read]);
        if (latency > worst_vtx_latency) begin
          worst_vtx_latency = latency;
        end
        if (verbose) begin
          $display("INFO event %0d: vtx_valid at stimulus cycle %0d, vertex-time latency %0d", vtx_reference_read,
                   cycle - stim_base, latency);
        end
        if (latency_bounded && latency > VTX_BOUND) begin
          fail($sformatf("vertex-time latency %0d cycles for event %0d exceeds %0d", latency,
                         vtx_reference_read, VTX_BOUND));
        end else if (latency_bounded && latency > VTX_BUFFER_BOUND) begin
          // vtx_ leaves as the vertex time reaches the tiles, and the write-buffer depth assumes 90 cycles
          fail($sformatf("vertex-time latency %0d cycles for event %0d exceeds the %0d that the write buffer allows",
                         latency, vtx_reference_read, VTX_BUFFER_BOUND));
        end
      end
      vtx_reference_read++;
    end
  endtask

  task automatic observe_jet();
    logic [64:0] seen;
    int latency;
    seen = {jet_last, jet_data};
    if ($isunknown(seen)) begin
      fail($sformatf("jet word %0d has unknown bits", jet_read));
    end
    if (jet_read >= expected_jet.size()) begin
      unexpected_outputs++;
      fail($sformatf("unexpected jet word (%0d expected so far): %s", expected_jet.size(), describe_jet(seen)));
    end else if (expected_jet[jet_read][65]) begin
      if (jet_last) begin
        jet_read++;
      end
    end else begin
      if (seen !== expected_jet[jet_read][64:0]) begin
        jet_mismatches++;
        if (jet_mismatches <= REPORT_LIMIT) begin
          fail($sformatf("jet word %0d (frame %0d): expected %s, seen %s", jet_read, frames_since_reset,
                         describe_jet(expected_jet[jet_read][64:0]), describe_jet(seen)));
        end else begin
          errors++;
        end
      end
      jet_read++;
    end
    if (jet_data[54:51] !== 4'(frames_since_reset)) begin
      fail($sformatf("jet frame %0d after reset carries event %0d, pairing expects %0d", frames_since_reset,
                     jet_data[54:51], frames_since_reset % 16));
    end
    if (jet_last) begin
      if (frame_reference_read < frame_reference.size()) begin
        if (frame_reference[frame_reference_read] >= 0) begin
          latency = cycle - (stim_base + frame_reference[frame_reference_read]);
          if (latency > worst_jet_latency) begin
            worst_jet_latency = latency;
          end
          if (verbose) begin
            $display("INFO event %0d: jet_last at stimulus cycle %0d, jet latency %0d", frame_reference_read,
                     cycle - stim_base, latency);
          end
          if (latency_bounded && latency > JET_BOUND) begin
            fail($sformatf("jet latency %0d cycles for event %0d exceeds %0d", latency, frame_reference_read,
                           JET_BOUND));
          end
          jet_last_cycles.push_back(cycle);
        end
        frame_reference_read++;
      end
      frames_since_reset++;
    end
  endtask

  always @(negedge clk) begin
    if (monitor_enabled) begin
      if ($isunknown({vtx_valid, jet_valid})) begin
        fail("unknown value on vtx_valid or jet_valid");
      end else if (!outputs_ignored) begin
        if (vtx_valid) begin
          observe_vtx();
        end
        if (jet_valid) begin
          observe_jet();
        end
      end
    end
  end

  task automatic drain_outputs();
    int progress;
    int last_progress_cycle;
    progress = vtx_read + jet_read + unexpected_outputs;
    last_progress_cycle = cycle;
    while (vtx_read < expected_vtx.size() || jet_read < expected_jet.size()) begin
      @(negedge clk);
      if (vtx_read + jet_read + unexpected_outputs != progress) begin
        progress = vtx_read + jet_read + unexpected_outputs;
        last_progress_cycle = cycle;
      end
      if (cycle - last_progress_cycle > DRAIN_LIMIT) begin
        fail($sformatf("outputs missing after %0d quiet cycles: %0d of %0d vtx words and %0d of %0d jet words seen",
                       DRAIN_LIMIT, vtx_read, expected_vtx.size(), jet_read, expected_jet.size()));
        abandon_expected();
      end
    end
    repeat (DRAIN_TAIL) @(negedge clk);
  endtask

  // bus model
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    int          hold_core;
    int          hold_fabric;
    int          id;
  } request_t;

  request_t pending [$];
  request_t address_phase;
  request_t data_phase;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  bit data_error_cycle = 1'b0;
  bit data_to_slave = 1'b0;
  int data_waits = 0;
  int next_request_id = 0;

  int result_response [int];
  logic [31:0] result_rdata [int];
  int result_waits [int];
  real result_start [int];

  logic edge_hready;
  logic edge_hresp;
  logic [31:0] edge_hrdata;
  logic edge_hresetn;
  real edge_time;

  int core_trigger_id = -1;
  int core_trigger_wait = 0;
  int fabric_trigger_id = -1;
  int fabric_trigger_wait = 0;
  int core_asap_steps = 0;
  int fabric_asap_steps = 0;
  int core_low_steps = 0;
  int fabric_low_steps = 0;
  int fabric_release_delay = 0;
  int core_release_count = 0;
  int fabric_release_count = 0;
  real core_release_time = 0.0;
  bit fabric_release_needs_word = 1'b0;
  bit abandon_on_core_reset = 1'b1;
  bit hresetn_seen = 1'b0;
  real fabric_release_time = 0.0;
  event bus_stepped;
  event core_released;

  // a real interconnect drives hready high while no data phase of this slave is open
  assign ahb_hready = data_to_slave ? ahb_hreadyout : 1'b1;

  function automatic int core_reset_steps();
    int steps;
    steps = 1;
    while (real'(steps) * hclk_ns < 4.0 * period_ns) begin
      steps++;
    end
    return steps;
  endfunction

  task automatic core_reset_begin(input int steps);
    rst_n = 1'b0;
    core_low_steps = steps;
    outputs_ignored = 1'b1;
    if (abandon_on_core_reset) begin
      abandon_expected();
    end
    vtx_since_reset = 0;
    frames_since_reset = 0;
  endtask

  task automatic record_result(input int id, input int response, input logic [31:0] rdata, input int waits);
    result_response[id] = response;
    result_rdata[id] = rdata;
    result_waits[id] = waits;
  endtask

  task automatic fabric_reset_begin(input int steps);
    hresetn = 1'b0;
    fabric_low_steps = steps;
    fabric_release_delay = 0;
    if (data_busy) begin
      record_result(data_phase.id, RESPONSE_CUT, '0, data_waits);
    end
    if (address_busy) begin
      record_result(address_phase.id, RESPONSE_CUT, '0, 0);
    end
    data_busy = 1'b0;
    address_busy = 1'b0;
  endtask

  task automatic finish_data_phase();
    int response;
    response = RESPONSE_OKAY;
    if (!data_phase.select || !data_phase.trans[1]) begin
      if (data_phase.select && (data_waits != 0 || edge_hresp)) begin
        fail($sformatf("AHB: IDLE or BUSY transfer at %03h not answered by a zero-wait OKAY (%0d waits, hresp %0d)",
                       data_phase.address, data_waits, edge_hresp));
      end
    end else if (edge_hresp) begin
      response = RESPONSE_ERROR;
      if (!data_error_cycle) begin
        fail($sformatf("AHB: ERROR at %03h without its first cycle (hresp high with hreadyout low)",
                       data_phase.address));
      end
    end else begin
      if (data_error_cycle) begin
        fail($sformatf("AHB: OKAY at %03h after an ERROR first cycle", data_phase.address));
      end
      if (data_waits < 4 || data_waits > 12) begin
        fail($sformatf("AHB: OKAY at %03h after %0d wait cycles, outside 4 to 12", data_phase.address,
                       data_waits));
      end
      if (!data_phase.write && $isunknown(edge_hrdata)) begin
        fail($sformatf("AHB: read data of %03h has unknown bits", data_phase.address));
      end
    end
    record_result(data_phase.id, response, edge_hrdata, data_waits);
  endtask

  task automatic bus_step();
    // transfer state at the edge just passed
    if (edge_hresetn === 1'b1) begin
      if (edge_hready) begin
        if (data_busy) begin
          finish_data_phase();
        end
        data_busy = 1'b0;
        if (address_busy) begin
          data_phase = address_phase;
          data_busy = 1'b1;
          data_waits = 0;
          data_error_cycle = 1'b0;
          result_start[address_phase.id] = edge_time;
          address_busy = 1'b0;
        end
      end else if (data_busy) begin
        if (data_error_cycle) begin
          fail($sformatf("AHB: hreadyout still low after the first ERROR cycle at %03h", data_phase.address));
        end
        data_error_cycle = edge_hresp;
        data_waits++;
        if (data_waits > 100) begin
          fail($sformatf("AHB: transfer at %03h not answered after %0d cycles", data_phase.address, data_waits));
          finish_bench();
        end
      end
    end

    // reset release
    if (core_low_steps > 0) begin
      core_low_steps--;
      if (core_low_steps == 0) begin
        rst_n = 1'b1;
        core_release_count++;
        core_release_time = $realtime;
        outputs_ignored = 1'b0;
        -> core_released;
      end
    end
    if (fabric_low_steps > 0) begin
      if (fabric_low_steps == 1 && fabric_release_needs_word && !(line_has_word(cycle - stim_base)
                                                                   && line_has_word(cycle - stim_base + 1))) begin
        fabric_release_delay++;
        if (fabric_release_delay > 200) begin
          fail("no input word found to follow the fabric reset");
          fabric_release_needs_word = 1'b0;
        end
      end else begin
        fabric_low_steps--;
        if (fabric_low_steps == 0) begin
          hresetn = 1'b1;
          fabric_release_count++;
          fabric_release_time = $realtime;
          fabric_release_needs_word = 1'b0;
        end
      end
    end

    // reset requests
    if (core_asap_steps > 0 && rst_n) begin
      core_reset_begin(core_asap_steps);
      core_asap_steps = 0;
    end
    if (fabric_asap_steps > 0 && hresetn) begin
      fabric_reset_begin(fabric_asap_steps);
      fabric_asap_steps = 0;
    end
    if (data_busy && core_trigger_id == data_phase.id && core_trigger_wait == data_waits && rst_n) begin
      core_reset_begin(core_reset_steps());
      core_trigger_id = -1;
    end
    if (data_busy && fabric_trigger_id == data_phase.id && fabric_trigger_wait == data_waits && hresetn) begin
      fabric_reset_begin(2);
      fabric_trigger_id = -1;
    end

    // next address phase
    if (hresetn && !address_busy && pending.size() > 0) begin
      if (pending[0].hold_core <= core_release_count && pending[0].hold_fabric <= fabric_release_count) begin
        address_phase = pending.pop_front();
        address_busy = 1'b1;
        if (core_trigger_id == address_phase.id && core_trigger_wait < 0 && rst_n) begin
          core_reset_begin(core_reset_steps());
          core_trigger_id = -1;
        end
      end
    end

    // drive
    ahb_hsel = address_busy ? address_phase.select : 1'b0;
    ahb_htrans = address_busy ? address_phase.trans : HTRANS_IDLE;
    ahb_haddr = address_busy ? address_phase.address : 12'h000;
    ahb_hwrite = address_busy ? address_phase.write : 1'b0;
    ahb_hsize = address_busy ? address_phase.size : HSIZE_WORD;
    if (data_busy && data_phase.write) begin
      ahb_hwdata = data_phase.wdata;
    end else begin
      ahb_hwdata = 32'hA5C3_0F96 ^ 32'(next_request_id);
    end
    data_to_slave = data_busy && data_phase.select;
  endtask

  initial begin : bus_model
    fabric_low_steps = 4;
    forever begin
      @(negedge hclk);
      edge_hready = ahb_hready;
      edge_hresp = ahb_hresp;
      edge_hrdata = ahb_hrdata;
      edge_hresetn = hresetn;
      if (edge_hresetn === 1'b1 && hresetn_seen && $isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      end
      @(posedge hclk);
      edge_time = $realtime;
      hresetn_seen = (edge_hresetn === 1'b0) || hresetn_seen;
      #(bus_drive_ns);
      bus_step();
      -> bus_stepped;
    end
  end

  // bus access helpers
  function automatic int ahb_issue(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                                   input logic [2:0] size = HSIZE_WORD, input logic [1:0] trans = HTRANS_NONSEQ,
                                   input logic select = 1'b1, input int hold_core = 0, input int hold_fabric = 0);
    request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.wdata = wdata;
    request.hold_core = hold_core;
    request.hold_fabric = hold_fabric;
    request.id = next_request_id;
    next_request_id++;
    pending.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(input int id);
    while (!result_response.exists(id)) begin
      @(bus_stepped);
    end
  endtask

  function automatic string direction(input bit write);
    return write ? string'("write") : string'("read");
  endfunction

  function automatic string response_name(input int response);
    case (response)
      RESPONSE_OKAY: return "OKAY";
      RESPONSE_ERROR: return "ERROR";
      default: return "cut";
    endcase
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int id;
    id = ahb_issue(address, 1'b0, '0);
    ahb_wait(id);
    if (result_response[id] != RESPONSE_OKAY) begin
      fail($sformatf("read of %s (%03h): %s, expected OKAY", name, address, response_name(result_response[id])));
    end else if (result_rdata[id] !== expected) begin
      fail($sformatf("read of %s (%03h): %08h, expected %08h", name, address, result_rdata[id], expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string name);
    int id;
    id = ahb_issue(address, 1'b1, data);
    ahb_wait(id);
    if (result_response[id] != RESPONSE_OKAY) begin
      fail($sformatf("write of %s (%03h): %s, expected OKAY", name, address, response_name(result_response[id])));
    end
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input logic [2:0] size,
                              input string name);
    int id;
    id = ahb_issue(address, write, 32'h0000_0FFF, size);
    ahb_wait(id);
    if (result_response[id] != RESPONSE_ERROR) begin
      fail($sformatf("%s (%s %03h size %0d): %s, expected ERROR", name, direction(write), address, size,
                     response_name(result_response[id])));
    end else if (result_waits[id] != 1) begin
      fail($sformatf("%s (%03h): ERROR after %0d wait cycles, expected the two-cycle form", name, address,
                     result_waits[id]));
    end
  endtask

  // register map
  logic [31:0] register_model [logic [11:0]];
  logic [4:0] counters_free = '0;

  function automatic bit register_exists(input logic [11:0] address);
    if (address == ADDR_ID || address == ADDR_SEED_THRESHOLD || address == ADDR_R2 || address == ADDR_WINDOW) begin
      return 1'b1;
    end
    if (address > ADDR_LIMIT_BASE && address <= ADDR_LIMIT_BASE + 12'd60 && address[1:0] == 2'b00) begin
      return 1'b1;
    end
    return address >= ADDR_EVENTS && address <= ADDR_DROP_OVERFLOW && address[1:0] == 2'b00;
  endfunction

  function automatic bit register_writable(input logic [11:0] address);
    return register_exists(address) && address != ADDR_ID && address < ADDR_EVENTS;
  endfunction

  function automatic logic [31:0] register_reset_value(input logic [11:0] address);
    if (address == ADDR_ID) begin
      return ID_VALUE;
    end
    if (address == ADDR_SEED_THRESHOLD) begin
      return 32'd20;
    end
    if (address == ADDR_R2) begin
      return 32'd6400;
    end
    if (address == ADDR_WINDOW) begin
      return 32'd128;
    end
    if (address > ADDR_LIMIT_BASE && address < ADDR_EVENTS) begin
      return 32'd24 * 32'((address - ADDR_LIMIT_BASE) >> 2);
    end
    return 32'd0;
  endfunction

  // the bench writes R2 only with values on which both readings of its saturation rule agree
  function automatic logic [31:0] register_stored_value(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_SEED_THRESHOLD) begin
      return {16'h0000, data[15:0]};
    end
    if (address == ADDR_R2) begin
      return (data[13:0] > 14'd8100) ? 32'd8100 : {18'h00000, data[13:0]};
    end
    if (address == ADDR_WINDOW) begin
      return {23'h000000, data[8:0]};
    end
    return {20'h00000, data[11:0]};
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_SEED_THRESHOLD: return "SEED_THRESHOLD";
      ADDR_R2: return "R2";
      ADDR_WINDOW: return "WINDOW";
      ADDR_EVENTS: return "EVENTS";
      ADDR_JETS: return "JETS";
      ADDR_DROP_SECTOR: return "DROP_SECTOR";
      ADDR_DROP_STORE: return "DROP_STORE";
      ADDR_DROP_OVERFLOW: return "DROP_OVERFLOW";
      default: return $sformatf("LIMIT_%0d", (address - ADDR_LIMIT_BASE) >> 2);
    endcase
  endfunction

  function automatic logic [11:0] register_address(input int index);
    if (index == 0) return ADDR_ID;
    if (index == 1) return ADDR_SEED_THRESHOLD;
    if (index == 2) return ADDR_R2;
    if (index == 3) return ADDR_WINDOW;
    if (index < 19) return ADDR_LIMIT_BASE + 12'(4 * (index - 3));
    return ADDR_EVENTS + 12'(4 * (index - 19));
  endfunction

  localparam int REGISTER_COUNT = 24;

  task automatic model_reset_registers();
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      register_model[register_address(index)] = register_reset_value(register_address(index));
    end
    counters_free = '0;
  endtask

  function automatic bit register_free(input logic [11:0] address);
    return address >= ADDR_EVENTS && counters_free[(address - ADDR_EVENTS) >> 2];
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    if (register_writable(address)) begin
      register_model[address] = register_stored_value(address, data);
    end
  endtask

  task automatic check_registers(input string when, input bit with_counters);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if ((with_counters || register_address(index) < ADDR_EVENTS) && !register_free(register_address(index))) begin
        expect_read(register_address(index), register_model[register_address(index)],
                    $sformatf("%s %s", register_name(register_address(index)), when));
      end
    end
  endtask

  task automatic set_counter_model(input int events, input int jets, input int drop_sector, input int drop_store,
                                   input int drop_overflow);
    register_model[ADDR_EVENTS] = events;
    register_model[ADDR_JETS] = jets;
    register_model[ADDR_DROP_SECTOR] = drop_sector;
    register_model[ADDR_DROP_STORE] = drop_store;
    register_model[ADDR_DROP_OVERFLOW] = drop_overflow;
  endtask

  task automatic check_counters(input string when);
    for (int index = 19; index < REGISTER_COUNT; index++) begin
      if (register_free(register_address(index))) begin
        $display("INFO %s %s not compared, the case leaves it free", register_name(register_address(index)), when);
      end else begin
        expect_read(register_address(index), register_model[register_address(index)],
                    $sformatf("%s %s", register_name(register_address(index)), when));
      end
    end
  endtask

  function automatic string case_names();
    string names;
    names = case_list[0];
    for (int index = 1; index < case_list.size(); index++) begin
      names = {names, " then ", case_list[index]};
    end
    return names;
  endfunction

  // core reset recovery
  task automatic await_core_ready(input string when);
    int id;
    real bound_ns;
    bound_ns = 20.0 * period_ns + 3.0 * hclk_ns;
    forever begin
      id = ahb_issue(ADDR_ID, 1'b0, '0);
      ahb_wait(id);
      if (result_response[id] == RESPONSE_OKAY) begin
        if (result_rdata[id] !== ID_VALUE) begin
          fail($sformatf("ID read %s: %08h", when, result_rdata[id]));
        end
        break;
      end
      if (result_start[id] - core_release_time > bound_ns) begin
        fail($sformatf("AHB still answers ERROR %0.1f ns after the core reset ended (%s)",
                       result_start[id] - core_release_time, when));
        break;
      end
    end
  endtask

  // writes answered ERROR while the core leaves its reset must leave no trace, so each goes to its own register
  task automatic probe_core_recovery(input string when);
    int ids [12];
    logic [11:0] address;
    logic [31:0] value;
    int rejected;
    real bound_ns;
    bound_ns = 20.0 * period_ns + 3.0 * hclk_ns;
    for (int index = 0; index < 12; index++) begin
      ids[index] = ahb_issue(ADDR_LIMIT_BASE + 12'(4 * (index + 1)), 1'b1, 32'h0000_0300 + 32'(16 * index)
                             + 32'(core_release_count % 16));
    end
    rejected = 0;
    for (int index = 0; index < 12; index++) begin
      ahb_wait(ids[index]);
      address = ADDR_LIMIT_BASE + 12'(4 * (index + 1));
      value = 32'h0000_0300 + 32'(16 * index) + 32'(core_release_count % 16);
      if (result_response[ids[index]] == RESPONSE_OKAY) begin
        register_model[address] = value;
      end else begin
        rejected++;
        if (result_start[ids[index]] - core_release_time > bound_ns) begin
          fail($sformatf("write of %s answered %s %0.1f ns after the core reset ended (%s)", register_name(address),
                         response_name(result_response[ids[index]]), result_start[ids[index]] - core_release_time,
                         when));
        end
      end
    end
    await_core_ready(when);
    for (int index = 0; index < 12; index++) begin
      address = ADDR_LIMIT_BASE + 12'(4 * (index + 1));
      expect_read(address, register_model[address], $sformatf("%s after writes that follow a core reset %s",
                                                              register_name(address), when));
    end
    if (verbose) begin
      $display("INFO %s: %0d of 12 writes after the release answered ERROR", when, rejected);
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    monitor_enabled = 1'b1;
    wait (hresetn === 1'b1);
    await_core_ready("after the first reset");
    model_reset_registers();
    repeat (20) @(negedge clk);
  endtask

  // case files
  logic [203:0] stim_memory [0:STIM_DEPTH-1];
  logic [65:0] jet_memory [0:JET_DEPTH-1];
  logic [19:0] vtx_memory [0:VTX_DEPTH-1];
  logic [95:0] ahb_memory [0:AHB_DEPTH-1];
  logic [63:0] event_memory [0:EVENT_DEPTH-1];
  logic [31:0] meta [0:META_DEPTH-1];
  int operation_count = 0;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    foreach (meta[index]) begin
      meta[index] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[11] == 32'hFFFF_FFFF) begin
      fail($sformatf("case files missing or short in %s", folder));
      finish_bench();
    end
    if (meta[0] > STIM_DEPTH || meta[1] > JET_DEPTH || meta[2] > VTX_DEPTH || meta[3] > AHB_DEPTH
        || meta[11] > EVENT_DEPTH) begin
      fail($sformatf("case %s exceeds the bench's array sizes", case_name));
      finish_bench();
    end
    if (meta[0] > 0) $readmemh({folder, "stim.hex"}, stim_memory, 0, meta[0] - 1);
    if (meta[1] > 0) $readmemh({folder, "jets.hex"}, jet_memory, 0, meta[1] - 1);
    if (meta[2] > 0) $readmemh({folder, "vtx.hex"}, vtx_memory, 0, meta[2] - 1);
    if (meta[3] > 0) $readmemh({folder, "ahb.hex"}, ahb_memory, 0, meta[3] - 1);
    if (meta[11] > 0) $readmemh({folder, "events.hex"}, event_memory, 0, meta[11] - 1);
    operation_count = meta[3];

    play_lines.delete();
    for (int line = 0; line < meta[0]; line++) begin
      play_lines.push_back(stim_memory[line]);
    end
    for (int word = 0; word < meta[1]; word++) begin
      expected_jet.push_back(jet_memory[word]);
    end
    for (int word = 0; word < meta[2]; word++) begin
      expected_vtx.push_back(vtx_memory[word]);
    end
    for (int number = 0; number < meta[11]; number++) begin
      vtx_reference.push_back(int'(event_memory[number][63:32]));
      frame_reference.push_back(int'(event_memory[number][31:0]));
    end
    latency_bounded = meta[10][0];
    watchdog_cycles = cycle + meta[0] + 60000;
    $display("INFO case %s: %0d stimulus cycles, %0d jet words, %0d vtx words, %0d AHB operations, %0d events%s",
             case_name, meta[0], meta[1], meta[2], meta[3], meta[11],
             meta[9] != 0 ? $sformatf(", core reset at cycle %0d", meta[9]) : "");
  endtask

  // stimulus player, with the case's core reset held for four cycles
  task automatic play(input int reset_line);
    for (int line = 0; line < play_lines.size(); line++) begin
      @(negedge clk);
      if (line == 0) begin
        stim_base = cycle;
        stim_started = 1'b1;
      end
      drive_line(play_lines[line]);
      if (reset_line > 0 && line == reset_line) begin
        rst_n = 1'b0;
        model_reset_registers();
        vtx_since_reset = 0;
        frames_since_reset = 0;
      end
      if (reset_line > 0 && line == reset_line + 4) begin
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if (reset_line > 0 && line == reset_line + 5) begin
        outputs_ignored = 1'b0;
      end
    end
    @(negedge clk);
    drive_line('0);
    stim_done = 1'b1;
    play_lines.delete();
  endtask

  // case AHB operations
  bit file_operations_busy = 1'b0;
  bit bus_reserved = 1'b0;
  int next_operation_start = 0;

  task automatic run_file_operations();
    logic [95:0] operation;
    int id;
    int kind;
    int expected_response;
    next_operation_start = operation_count > 0 ? int'(ahb_memory[0][95:64]) : 32'h7FFF_FFFF;
    for (int index = 0; index < operation_count; index++) begin
      operation = ahb_memory[index];
      next_operation_start = int'(operation[95:64]);
      kind = int'(operation[63:56]);
      expected_response = int'(operation[55:48]);
      while (!stim_started || cycle - stim_base < next_operation_start || bus_reserved) begin
        @(negedge clk);
      end
      file_operations_busy = 1'b1;
      id = ahb_issue(operation[43:32], kind == 1, operation[31:0]);
      ahb_wait(id);
      if (result_response[id] != expected_response) begin
        fail($sformatf("AHB operation %0d (%s %03h): %s, expected %s", index, direction(kind == 1),
                       operation[43:32], response_name(result_response[id]), response_name(expected_response)));
      end else if (kind == 2 && expected_response == RESPONSE_OKAY && result_rdata[id] !== operation[31:0]) begin
        fail($sformatf("AHB operation %0d (read %03h): %08h, expected %08h", index, operation[43:32],
                       result_rdata[id], operation[31:0]));
      end
      if (kind == 1 && result_response[id] == RESPONSE_OKAY) begin
        model_write(operation[43:32], operation[31:0]);
      end
      file_operations_busy = 1'b0;
      next_operation_start = index + 1 < operation_count ? int'(ahb_memory[index + 1][95:64]) : 32'h7FFF_FFFF;
    end
    next_operation_start = 32'h7FFF_FFFF;
  endtask

  function automatic real interval_slope(input int first);
    real mean_index;
    real mean_cycle;
    real numerator;
    real denominator;
    int count;
    count = jet_last_cycles.size() - first;
    mean_index = 0.0;
    mean_cycle = 0.0;
    for (int index = first; index < jet_last_cycles.size(); index++) begin
      mean_index += real'(index) / real'(count);
      mean_cycle += real'(jet_last_cycles[index]) / real'(count);
    end
    numerator = 0.0;
    denominator = 0.0;
    for (int index = first; index < jet_last_cycles.size(); index++) begin
      numerator += (real'(index) - mean_index) * (real'(jet_last_cycles[index]) - mean_cycle);
      denominator += (real'(index) - mean_index) * (real'(index) - mean_index);
    end
    return numerator / denominator;
  endfunction

  task automatic report_figures(input bit with_interval);
    int first;
    int count;
    int span;
    $display("FIGURE vtx_latency_cycles %0d", worst_vtx_latency);
    $display("FIGURE jet_latency_cycles %0d", worst_jet_latency);
    if (with_interval) begin
      // the first quarter of the events fills the pipeline and is left out
      first = jet_last_cycles.size() / 4;
      count = jet_last_cycles.size() - first;
      if (count < 2) begin
        fail("too few events to measure the output interval");
      end else begin
        span = jet_last_cycles[jet_last_cycles.size() - 1] - jet_last_cycles[first];
        $display("INFO output interval over events %0d to %0d: mean %0.2f cycles, least-squares slope %0.2f cycles",
                 first, jet_last_cycles.size() - 1, real'(span) / real'(count - 1), interval_slope(first));
        // the slope weighs every event, so the latency jitter of the two end events does not set the figure
        $display("FIGURE event_interval_cycles %0d", $rtoi(interval_slope(first) + 0.5));
      end
    end
  endtask

  task automatic run_case();
    load_case();
    if (meta[9] != 0) begin
      outputs_ignored = 1'b1;
    end
    fork
      play(int'(meta[9]));
      run_file_operations();
      if (test_name == "fabric_reset") fabric_mid_traffic();
    join
    drain_outputs();
    set_counter_model(meta[4], meta[5], meta[6], meta[7], meta[8]);
    counters_free = meta[10][8:4];
    check_counters("after the case");
    $display("INFO case %s: %0d vtx and %0d jet words checked, worst latencies %0d and %0d cycles", case_name,
             vtx_read, jet_read, worst_vtx_latency, worst_jet_latency);
  endtask

  // a later case of the run starts from a core reset and the same ID poll and idle cycles as the first
  task automatic reset_before_case();
    core_asap_steps = core_reset_steps();
    @(core_released);
    await_core_ready($sformatf("before case %s", case_name));
    model_reset_registers();
    stim_started = 1'b0;
    stim_done = 1'b0;
    worst_vtx_latency = 0;
    worst_jet_latency = 0;
    repeat (20) @(negedge clk);
  endtask

  // directed events
  typedef struct {
    int pt;
    int eta;
    int phi;
    int code;
    int time_value;
    int stream;
    int position;
  } candidate_t;

  candidate_t directed_candidates [$];
  int directed_events_since_reset = 0;
  int directed_jets = 0;

  function automatic logic [63:0] null_word(input int position);
    return make_word(0, 12'h3A5 ^ position, 11'h123 ^ position, 12'h456, 7, 9'h1FF);
  endfunction

  // one candidate per sector and no two in neighbouring sectors, so every seed forms a one-member jet at rank 0
  task automatic add_directed_event(input int length, input bit timed, input int track_time, input int track_code,
                                    input int gap);
    logic [63:0] words [3][128];
    int event_number;
    int sector;
    int jets_this_event;
    int last_tile;
    logic [64:0] jet_words [$];
    event_number = directed_events_since_reset % 16;

    for (int stream = 0; stream < 3; stream++) begin
      for (int position = 0; position < length; position++) begin
        words[stream][position] = null_word(position + 5 * stream);
      end
    end
    if (timed) begin
      words[0][0] = make_word(64, 40, -300, track_time, track_code, 9'h0A5);
    end
    foreach (directed_candidates[index]) begin
      words[directed_candidates[index].stream + 1][directed_candidates[index].position] =
        make_word(directed_candidates[index].pt, directed_candidates[index].eta, directed_candidates[index].phi,
                  directed_candidates[index].time_value, directed_candidates[index].code, 9'h15A);
    end
    for (int position = 0; position < length + gap; position++) begin
      if (position < length) begin
        play_lines.push_back({stream_field(1'b1, position == 0, position == length - 1, words[0][position]),
                              stream_field(1'b1, position == 0, position == length - 1, words[1][position]),
                              stream_field(1'b1, position == 0, position == length - 1, words[2][position])});
      end else begin
        play_lines.push_back('0);
      end
    end

    expected_vtx.push_back({3'b000, !timed, timed ? 12'(track_time) : 12'h000, 4'(event_number)});
    vtx_reference.push_back(-1);
    frame_reference.push_back(-1);
    for (int tile = 0; tile < 8; tile++) begin
      foreach (directed_candidates[index]) begin
        sector = (directed_candidates[index].phi + 720) / 180;
        if (sector == tile && directed_candidates[index].pt > 20
            && (directed_candidates[index].code == 0 || !timed
                || (directed_candidates[index].time_value - track_time <= 24 * directed_candidates[index].code
                    && track_time - directed_candidates[index].time_value <= 24 * directed_candidates[index].code)))
        begin
          jet_words.push_back({1'b0, make_jet(directed_candidates[index].pt, directed_candidates[index].eta,
                                              directed_candidates[index].phi, 1, tile, 0, event_number)});
        end
      end
    end
    jets_this_event = jet_words.size();
    if (jet_words.size() == 0) begin
      jet_words.push_back({1'b1, make_jet(0, 0, 0, 0, 0, 0, event_number)});
    end
    last_tile = jet_words.size() - 1;
    jet_words[last_tile][64] = 1'b1;
    foreach (jet_words[index]) begin
      expected_jet.push_back(jet_words[index]);
    end
    directed_jets += jets_this_event;
    directed_events_since_reset++;
    directed_candidates.delete();
  endtask

  task automatic add_candidate(input int pt, input int eta, input int phi, input int code, input int time_value,
                               input int stream, input int position);
    candidate_t candidate;
    candidate.pt = pt;
    candidate.eta = eta;
    candidate.phi = phi;
    candidate.code = code;
    candidate.time_value = time_value;
    candidate.stream = stream;
    candidate.position = position;
    directed_candidates.push_back(candidate);
  endtask

  task automatic play_directed();
    stim_started = 1'b0;
    stim_done = 1'b0;
    play(0);
  endtask

  task automatic directed_reset_bookkeeping();
    directed_events_since_reset = 0;
    directed_jets = 0;
  endtask

  // ahb_errors run
  task automatic run_ahb_errors();
    int ids [$];
    logic [11:0] unmapped [$];
    logic [31:0] value;

    // two events on the reset configuration
    for (int index = 1; index < 19; index++) begin
      expect_write(register_address(index), register_reset_value(register_address(index)),
                   register_name(register_address(index)));
      model_write(register_address(index), register_reset_value(register_address(index)));
    end
    directed_events_since_reset = vtx_since_reset;
    directed_jets = 0;
    add_candidate(400, 100, -720 + 180 + 30, 0, 0, 0, 2);
    add_candidate(150, -200, -720 + 4 * 180 + 120, 2, 130, 1, 5);
    add_candidate(200, 0, -720 + 6 * 180 + 60, 2, 400, 0, 7);
    add_directed_event(10, 1'b1, 100, 3, 150);
    add_candidate(15, 0, -720 + 3 * 180 + 10, 0, 0, 1, 0);
    add_directed_event(4, 1'b0, 0, 0, 150);
    play_directed();
    drain_outputs();
    register_model[ADDR_EVENTS] += 2;
    register_model[ADDR_JETS] += directed_jets;
    check_counters("after two more events");

    // size, alignment, decode and access errors
    expect_error(ADDR_SEED_THRESHOLD, 1'b1, 3'b000, "byte write");
    expect_error(ADDR_SEED_THRESHOLD, 1'b1, 3'b001, "halfword write");
    expect_error(ADDR_SEED_THRESHOLD, 1'b1, 3'b011, "doubleword write");
    expect_error(ADDR_WINDOW, 1'b0, 3'b000, "byte read");
    expect_error(ADDR_WINDOW, 1'b0, 3'b001, "halfword read");
    expect_error(ADDR_SEED_THRESHOLD + 12'd1, 1'b1, HSIZE_WORD, "unaligned write");
    expect_error(ADDR_SEED_THRESHOLD + 12'd2, 1'b1, HSIZE_WORD, "unaligned write");
    expect_error(ADDR_R2 + 12'd3, 1'b1, HSIZE_WORD, "unaligned write");
    expect_error(ADDR_ID + 12'd2, 1'b0, HSIZE_WORD, "unaligned read");
    unmapped = '{12'h004, 12'h008, 12'h00C, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h094, 12'h0FC, 12'h100,
                 12'h410, 12'h818, 12'hC80, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_error(unmapped[index], 1'b0, HSIZE_WORD, "unmapped read");
      expect_error(unmapped[index], 1'b1, HSIZE_WORD, "unmapped write");
    end
    expect_error(ADDR_ID, 1'b1, HSIZE_WORD, "read-only write");
    for (int index = 19; index < REGISTER_COUNT; index++) begin
      expect_error(register_address(index), 1'b1, HSIZE_WORD, "read-only write");
    end
    check_registers("after rejected transfers", 1'b1);

    // write and read back every configuration register
    for (int index = 1; index < 19; index++) begin
      expect_write(register_address(index), 32'hFFFF_FFFF, register_name(register_address(index)));
      model_write(register_address(index), 32'hFFFF_FFFF);
    end
    check_registers("after all-ones writes", 1'b0);
    for (int index = 1; index < 19; index++) begin
      value = (register_address(index) == ADDR_R2 ? 32'h0 : 32'h5A5A_0000) | 32'(37 * index + 11);
      expect_write(register_address(index), value, register_name(register_address(index)));
      model_write(register_address(index), value);
    end
    check_registers("after distinct writes", 1'b0);
    expect_write(ADDR_R2, 32'd8100, "R2");
    expect_read(ADDR_R2, 32'd8100, "R2 at 8100");
    expect_write(ADDR_R2, 32'd8101, "R2");
    expect_read(ADDR_R2, 32'd8100, "R2 written 8101");
    expect_write(ADDR_R2, 32'd8099, "R2");
    expect_read(ADDR_R2, 32'd8099, "R2 at 8099");
    expect_write(ADDR_R2, 32'd16383, "R2");
    expect_read(ADDR_R2, 32'd8100, "R2 written 16383");
    model_write(ADDR_R2, 32'd16383);

    // pipelined transfers, address phases held by waiting data phases
    ids.push_back(ahb_issue(ADDR_WINDOW, 1'b1, 32'h0000_00AB));
    ids.push_back(ahb_issue(ADDR_WINDOW, 1'b0, '0));
    ids.push_back(ahb_issue(ADDR_SEED_THRESHOLD, 1'b1, 32'h0000_1234));
    ids.push_back(ahb_issue(12'h004, 1'b0, '0));
    ids.push_back(ahb_issue(ADDR_SEED_THRESHOLD, 1'b0, '0));
    ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, HSIZE_WORD, HTRANS_IDLE));
    ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, HSIZE_WORD, HTRANS_SEQ));
    ids.push_back(ahb_issue(ADDR_SEED_THRESHOLD, 1'b1, 32'h0000_4321, HSIZE_WORD, HTRANS_BUSY));
    ids.push_back(ahb_issue(ADDR_SEED_THRESHOLD, 1'b1, 32'h0000_5555, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
    ids.push_back(ahb_issue(ADDR_LIMIT_BASE + 12'd8, 1'b1, 32'h0000_0777, 3'b001));
    ids.push_back(ahb_issue(ADDR_LIMIT_BASE + 12'd8, 1'b0, '0));
    ids.push_back(ahb_issue(ADDR_SEED_THRESHOLD, 1'b0, '0, HSIZE_WORD, HTRANS_SEQ));
    ids.push_back(ahb_issue(ADDR_WINDOW, 1'b1, 32'h0000_0100));
    ids.push_back(ahb_issue(ADDR_SEED_THRESHOLD, 1'b1, 32'h0000_0033));
    ids.push_back(ahb_issue(ADDR_WINDOW, 1'b0, '0));
    foreach (ids[index]) begin
      ahb_wait(ids[index]);
    end
    model_write(ADDR_WINDOW, 32'h0000_0100);
    model_write(ADDR_SEED_THRESHOLD, 32'h0000_0033);
    check_pipelined(ids[0], RESPONSE_OKAY, 1'b0, '0, "pipelined write WINDOW");
    check_pipelined(ids[1], RESPONSE_OKAY, 1'b1, 32'h0000_00AB, "pipelined read WINDOW after write");
    check_pipelined(ids[2], RESPONSE_OKAY, 1'b0, '0, "pipelined write SEED_THRESHOLD");
    check_pipelined(ids[3], RESPONSE_ERROR, 1'b0, '0, "pipelined unmapped read");
    check_pipelined(ids[4], RESPONSE_OKAY, 1'b1, 32'h0000_1234, "pipelined read SEED_THRESHOLD after ERROR");
    check_pipelined(ids[5], RESPONSE_OKAY, 1'b0, '0, "pipelined IDLE transfer");
    check_pipelined(ids[6], RESPONSE_OKAY, 1'b1, ID_VALUE, "pipelined SEQ read of ID");
    check_pipelined(ids[7], RESPONSE_OKAY, 1'b0, '0, "pipelined BUSY transfer");
    check_pipelined(ids[8], RESPONSE_OKAY, 1'b0, '0, "unselected write");
    check_pipelined(ids[9], RESPONSE_ERROR, 1'b0, '0, "pipelined halfword write");
    check_pipelined(ids[10], RESPONSE_OKAY, 1'b1, register_model[ADDR_LIMIT_BASE + 12'd8],
                    "pipelined read LIMIT_2 after rejected write");
    check_pipelined(ids[11], RESPONSE_OKAY, 1'b1, 32'h0000_1234,
                    "pipelined SEQ read SEED_THRESHOLD after BUSY and unselected writes");
    check_pipelined(ids[12], RESPONSE_OKAY, 1'b0, '0, "pipelined write WINDOW");
    check_pipelined(ids[13], RESPONSE_OKAY, 1'b0, '0, "pipelined write SEED_THRESHOLD");
    check_pipelined(ids[14], RESPONSE_OKAY, 1'b1, 32'h0000_0100, "pipelined read WINDOW");
    check_registers("at the end", 1'b1);
  endtask

  task automatic check_pipelined(input int id, input int response, input bit compare, input logic [31:0] expected,
                                 input string name);
    if (result_response[id] != response) begin
      fail($sformatf("%s: %s, expected %s", name, response_name(result_response[id]), response_name(response)));
    end else if (response == RESPONSE_ERROR && result_waits[id] != 1) begin
      fail($sformatf("%s: ERROR after %0d wait cycles, expected the two-cycle form", name, result_waits[id]));
    end else if (compare && result_rdata[id] !== expected) begin
      fail($sformatf("%s: %08h, expected %08h", name, result_rdata[id], expected));
    end
  endtask

  task automatic check_first_cycle(input int id, input real release_time, input string name);
    if (!result_start.exists(id) || result_start[id] - release_time > hclk_ns) begin
      fail($sformatf("%s: the address phase was not in the first cycle after the release", name));
    end
  endtask

  // core_reset run
  localparam int PHASE_ADDRESS = -1;
  localparam int PHASE_HELD = -2;
  localparam int PHASE_RELEASED = -3;

  task automatic core_reset_phase(input bit write, input int phase, input string phase_name);
    int id;
    int release_count;
    logic [31:0] previous_value;
    string name;
    name = $sformatf("%s with a core reset %s", direction(write), phase_name);
    previous_value = 32'h0000_00AA + 32'(phase + 2);
    expect_write(ADDR_WINDOW, previous_value, "WINDOW before a core reset");
    expect_read(ADDR_WINDOW, previous_value, "WINDOW before a core reset");

    release_count = core_release_count;
    if (phase == PHASE_HELD) begin
      // the slave sees the reset from about 15 ns after rst_n falls until at least 30 ns after
      core_asap_steps = core_reset_steps();
      @(core_released);
      @(bus_stepped);
      @(bus_stepped);
      id = ahb_issue(ADDR_WINDOW, write, 32'h0000_0155);
    end else if (phase == PHASE_RELEASED) begin
      id = ahb_issue(ADDR_WINDOW, write, 32'h0000_0155, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, release_count + 1);
      core_asap_steps = core_reset_steps();
      @(core_released);
      drive_line({stream_field(1'b1, 1'b1, 1'b1, make_word(80, 0, 100, 0, 1, 9'h000)),
                  stream_field(1'b1, 1'b1, 1'b1, make_word(300, 0, 100, 0, 0, 9'h000)),
                  stream_field(1'b1, 1'b1, 1'b1, make_word(300, 0, -500, 0, 0, 9'h000))});
      @(posedge clk);
      @(negedge clk);
      drive_line('0);
    end else begin
      id = ahb_issue(ADDR_WINDOW, write, 32'h0000_0155);
      core_trigger_wait = phase;
      core_trigger_id = id;
    end

    // the probe queues behind the transfer under test as soon as rst_n rises
    while (core_release_count == release_count && !result_response.exists(id)) begin
      @(bus_stepped);
    end
    if (core_trigger_id == id) begin
      fail($sformatf("%s: the transfer ended before the reset phase was reached", name));
      core_trigger_id = -1;
    end
    while (core_release_count == release_count) begin
      @(bus_stepped);
    end
    model_reset_registers();
    probe_core_recovery(name);

    if (phase == PHASE_RELEASED) begin
      check_first_cycle(id, core_release_time, name);
    end
    if (phase < 0) begin
      if (result_response[id] != RESPONSE_ERROR) begin
        fail($sformatf("%s: %s, expected ERROR", name, response_name(result_response[id])));
      end
    end else if (result_response[id] == RESPONSE_OKAY && !write && result_rdata[id] !== previous_value) begin
      fail($sformatf("%s: OKAY with %08h, expected %08h or ERROR", name, result_rdata[id], previous_value));
    end
    $display("INFO %s: %s after %0d wait cycles", name, response_name(result_response[id]), result_waits[id]);
    expect_read(ADDR_WINDOW, 32'd128, $sformatf("WINDOW after a %s", name));
  endtask

  task automatic run_core_reset_directed();
    int held_id;
    core_reset_phase(1'b1, PHASE_ADDRESS, "in its address phase");
    check_registers("after a core reset", 1'b1);
    core_reset_phase(1'b0, PHASE_ADDRESS, "in its address phase");
    for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
      if (wait_cycle == 2) continue;
      core_reset_phase(1'b1, wait_cycle, $sformatf("in data-phase cycle %0d", wait_cycle));
      core_reset_phase(1'b0, wait_cycle, $sformatf("in data-phase cycle %0d", wait_cycle));
    end
    core_reset_phase(1'b1, PHASE_HELD, "seen at its start");
    core_reset_phase(1'b0, PHASE_HELD, "seen at its start");
    core_reset_phase(1'b1, PHASE_RELEASED, "released just before its address phase");
    core_reset_phase(1'b0, PHASE_RELEASED, "released just before its address phase");
    directed_reset_bookkeeping();

    // mid-traffic reset, the third event cut in its frame
    add_candidate(500, 60, -720 + 2 * 180 + 50, 0, 0, 0, 1);
    add_directed_event(6, 1'b1, -700, 5, 144);
    add_candidate(300, -60, -720 + 5 * 180 + 150, 0, 0, 1, 0);
    add_directed_event(6, 1'b1, 900, 1, 144);
    add_candidate(250, 0, -720 + 7 * 180 + 170, 0, 0, 0, 3);
    add_directed_event(24, 1'b1, 0, 2, 0);

    // one-word frames on every cycle keep the quiet rule from being met, so none may start an event
    for (int line = 0; line < 60; line++) begin
      play_lines.push_back({stream_field(1'b1, 1'b1, 1'b1, make_word(90, 0, -100, 0, 1, 9'h000)),
                            stream_field(1'b1, 1'b1, 1'b1, make_word(400 + line, 0, 300, 0, 0, 9'h000)),
                            stream_field(1'b1, 1'b1, 1'b1, make_word(400, 0, -600, 0, 0, 9'h000))});
    end
    repeat (120) play_lines.push_back('0);
    abandon_on_core_reset = 1'b1;
    stim_started = 1'b0;
    fork
      play_directed();
      begin
        while (!stim_started || cycle - stim_base < 2 * 150 + 6) begin
          @(negedge clk);
        end
        void'(ahb_issue(ADDR_SEED_THRESHOLD, 1'b1, 32'd1000, HSIZE_WORD, HTRANS_NONSEQ, 1'b1,
                        core_release_count + 1));
        held_id = next_request_id - 1;
        core_asap_steps = core_reset_steps();
        @(core_released);
        if (!line_has_word(cycle - stim_base)) begin
          fail("no input word in the first cycle after the mid-traffic core reset");
        end
        model_reset_registers();
        probe_core_recovery("after a mid-traffic core reset");
      end
    join
    check_first_cycle(held_id, core_release_time, "write after a mid-traffic core reset");
    if (result_response[held_id] != RESPONSE_ERROR) begin
      fail($sformatf("write in the first cycle after a mid-traffic core reset: %s, expected ERROR",
                     response_name(result_response[held_id])));
    end
    directed_reset_bookkeeping();
    expect_read(ADDR_SEED_THRESHOLD, 32'd20, "SEED_THRESHOLD after a mid-traffic core reset");
    repeat (30) @(negedge clk);

    add_candidate(500, 60, -720 + 1 * 180 + 89, 0, 0, 0, 2);
    add_candidate(40, -30, -720 + 4 * 180 + 90, 0, 0, 1, 0);
    add_directed_event(5, 1'b1, -1000, 7, 150);
    add_directed_event(3, 1'b0, 0, 0, 150);
    play_directed();
    drain_outputs();
    set_counter_model(2, directed_jets, 0, 0, 0);
    check_counters("after the events that follow a core reset");
  endtask

  // fabric_reset run
  task automatic fabric_reset_with_read(input bit cut, input string when);
    int cut_id;
    int id;
    if (cut) begin
      cut_id = ahb_issue(ADDR_WINDOW, 1'b0, '0);
      fabric_trigger_wait = 1;
      fabric_trigger_id = cut_id;
      id = ahb_issue(ADDR_ID, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, fabric_release_count + 1);
      ahb_wait(cut_id);
      if (result_response[cut_id] != RESPONSE_CUT) begin
        fail($sformatf("fabric reset %s: the transfer ended before the reset phase was reached", when));
      end
    end else begin
      id = ahb_issue(ADDR_ID, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, fabric_release_count + 1);
      fabric_asap_steps = 3;
    end
    ahb_wait(id);
    check_first_cycle(id, fabric_release_time, $sformatf("read after a fabric reset %s", when));
    if (result_response[id] != RESPONSE_OKAY) begin
      fail($sformatf("read in the first cycle after a fabric reset %s: %s, expected OKAY", when,
                     response_name(result_response[id])));
    end else if (result_rdata[id] !== ID_VALUE) begin
      fail($sformatf("read of ID in the first cycle after a fabric reset %s: %08h", when, result_rdata[id]));
    end
  endtask

  task automatic fabric_mid_traffic();
    wait (stim_started);
    while (cycle - stim_base < int'(meta[0]) / 4 || file_operations_busy
           || next_operation_start - (cycle - stim_base) < 400) begin
      @(negedge clk);
      if (cycle - stim_base > int'(meta[0]) - 400) begin
        fail("no mid-traffic window free of case AHB operations for the fabric reset");
        return;
      end
    end
    bus_reserved = 1'b1;
    fabric_release_needs_word = 1'b1;
    fabric_reset_with_read(1'b0, "in mid-traffic");
    fabric_release_needs_word = 1'b1;
    fabric_reset_with_read(1'b1, "in mid-traffic during a read");
    expect_read(ADDR_WINDOW, register_model[ADDR_WINDOW], "WINDOW after a fabric reset");
    bus_reserved = 1'b0;
    $display("INFO fabric resets in mid-traffic done by stimulus cycle %0d", cycle - stim_base);
  endtask

  task automatic run_fabric_reset_directed();
    int cut_id;
    int id;
    logic [31:0] value;
    expect_write(ADDR_LIMIT_BASE + 12'd12, 32'h0000_0155, "LIMIT_3");
    model_write(ADDR_LIMIT_BASE + 12'd12, 32'h0000_0155);

    // a write in the first cycle after the release
    id = ahb_issue(ADDR_SEED_THRESHOLD, 1'b1, 32'h0000_1234, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0,
                   fabric_release_count + 1);
    fabric_asap_steps = 2;
    ahb_wait(id);
    check_first_cycle(id, fabric_release_time, "write after a fabric reset");
    if (result_response[id] != RESPONSE_OKAY) begin
      fail($sformatf("write in the first cycle after a fabric reset: %s, expected OKAY",
                     response_name(result_response[id])));
    end
    model_write(ADDR_SEED_THRESHOLD, 32'h0000_1234);
    check_registers("after a fabric reset", 1'b1);

    // writes cut in their data phase may or may not be performed
    for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
      value = 32'd1000 + 32'(wait_cycle);
      cut_id = ahb_issue(ADDR_R2, 1'b1, value);
      fabric_trigger_wait = wait_cycle;
      fabric_trigger_id = cut_id;
      id = ahb_issue(ADDR_R2, 1'b0, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, fabric_release_count + 1);
      ahb_wait(id);
      if (result_response[cut_id] != RESPONSE_CUT) begin
        fail($sformatf("write cut in data-phase cycle %0d: ended before the fabric reset", wait_cycle));
      end
      if (result_response[id] != RESPONSE_OKAY) begin
        fail($sformatf("read after a write cut in data-phase cycle %0d: %s, expected OKAY", wait_cycle,
                       response_name(result_response[id])));
      end else if (result_rdata[id] !== register_model[ADDR_R2] && result_rdata[id] !== value) begin
        fail($sformatf("read after a write cut in data-phase cycle %0d: %08h, expected %08h or %08h", wait_cycle,
                       result_rdata[id], register_model[ADDR_R2], value));
      end
      register_model[ADDR_R2] = result_rdata[id];
      expect_read(ADDR_R2, register_model[ADDR_R2], "R2 read again after a cut write");
    end
    expect_write(ADDR_R2, 32'd2500, "R2");
    model_write(ADDR_R2, 32'd2500);
    check_registers("at the end", 1'b1);
  endtask

  // test sequence
  initial begin : test_sequence
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "fabric_reset") begin
      case_name = "burst";
    end else if (test_name == "ahb_errors") begin
      case_name = "smoke";
    end else begin
      case_name = test_name;
    end
    if ($value$plusargs("case=%s", case_name)) begin
      case_list = '{case_name};
    end else if (test_name == "misaligned") begin
      case_list = '{"five_frames", "long_burst", case_name};
    end else if (test_name == "overload") begin
      case_list = '{case_name, "flood", "recovery"};
    end else begin
      case_list = '{case_name};
    end
    verbose = $test$plusargs("verbose");
    $display("INFO test %s, cases %s, clk %0.3f ns, hclk %0.3f ns", test_name, case_names(), period_ns, hclk_ns);

    initial_reset();
    if (test_name == "ahb_errors") begin
      check_registers("at reset", 1'b1);
    end
    foreach (case_list[index]) begin
      case_name = case_list[index];
      if (index > 0) begin
        reset_before_case();
      end
      if (case_name != "none") begin
        run_case();
      end
    end
    if (test_name == "workload") begin
      report_figures(1'b1);
    end else if (test_name == "latency") begin
      report_figures(1'b0);
    end

    watchdog_cycles = cycle + 60000;
    if (test_name == "core_reset") begin
      run_core_reset_directed();
    end else if (test_name == "fabric_reset") begin
      run_fabric_reset_directed();
    end else if (test_name == "ahb_errors") begin
      run_ahb_errors();
    end
    finish_bench();
  end

endmodule
