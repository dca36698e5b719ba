// Dual ADC behavioural model
//
// Specified figures carried here, at the clk pin:
//   dout0, dout1 and drdy change 5.7 ns after clk (1.2 ns insertion and 4.5 ns)
//   a change of en, strobe, cal, gain or trim less than 1.8 ns before clk or less than
//   1.7 ns after it is reported as an error (3.0 ns setup and 0.5 ns hold at the internal edge)
// Size, supplies and power are not in this view.

`timescale 1ns / 1ps

module dual_adc12 (
  input  wire         clk,
  input  wire         en,
  input  wire         strobe,
  input  wire         cal,
  input  wire  [1:0]  gain,
  input  wire  [2:0]  trim,
  input  wire         ain0,
  input  wire         ain1,
  output logic [11:0] dout0,
  output logic [11:0] dout1,
  output logic        drdy
);

  localparam realtime CLOCK_TO_OUTPUT = 5.7;
  localparam realtime SETUP_TIME = 1.8;
  localparam realtime HOLD_TIME = 1.7;
  localparam int MAX_PAIRS = 65536;
  localparam logic [11:0] MID_SCALE = 12'd2048;

  logic [31:0] samples [0:MAX_PAIRS];
  int pair_count = 0;
  int next_pair = 0;

  logic [7:0] control;
  logic [7:0] control_latest;
  logic [7:0] control_before;
  realtime changed_at = -1.0;
  realtime changed_before = -1.0;
  realtime last_edge = -1.0;
  bit seen_edge = 1'b0;

  logic taken = 1'b0;
  logic [23:0] taken_pair = '0;

  initial begin
    dout0 = '0;
    dout1 = '0;
    drdy = 1'b0;
  end

  // Load sample pairs
  initial begin
    string path;
    int handle;
    if ($value$plusargs("adc=%s", path)) begin
      handle = $fopen(path, "r");
      if (handle == 0)
        $fatal(1, "dual_adc12: cannot open the sample file %s", path);
      if ($fscanf(handle, "%h", pair_count) != 1)
        $fatal(1, "dual_adc12: %s does not begin with a count", path);
      $fclose(handle);
      if (pair_count < 0 || pair_count > MAX_PAIRS)
        $fatal(1, "dual_adc12: %s holds %0d pairs, more than the model's %0d", path, pair_count, MAX_PAIRS);
      $readmemh(path, samples, 0, pair_count);
      if (pair_count > 0 && $isunknown(samples[pair_count]))
        $fatal(1, "dual_adc12: %s holds fewer pairs than its count of %0d", path, pair_count);
    end
  end

  assign control = {en, strobe, cal, gain, trim};

  // Track control changes
  // A change in the time step of an edge belongs after that edge, whatever the order
  // in which the simulator runs the two events, so the value and time from before
  // the step are kept for the edge.
  always @(control) begin
    if ($realtime != changed_at) begin
      control_before = control_latest;
      changed_before = changed_at;
    end
    control_latest = control;
    changed_at = $realtime;
    if (seen_edge && $realtime > last_edge && $realtime - last_edge < HOLD_TIME)
      $error("dual_adc12: control pin changed %0.3f ns after the clk edge at %0.3f ns, inside the %0.1f ns hold window", $realtime - last_edge, last_edge, HOLD_TIME);
  end

  // Check setup and convert
  always @(posedge clk) begin
    logic [7:0] sampled;
    realtime settled_at;
    if (changed_at == $realtime) begin
      sampled = control_before;
      settled_at = changed_before;
    end else begin
      sampled = control;
      settled_at = changed_at;
    end

    if (seen_edge && settled_at >= 0.0 && settled_at != last_edge && $realtime - settled_at < SETUP_TIME)
      $error("dual_adc12: control pin changed %0.3f ns before the clk edge at %0.3f ns, inside the %0.1f ns setup window", $realtime - settled_at, $realtime, SETUP_TIME);

    last_edge = $realtime;
    seen_edge = 1'b1;

    drdy <= #(CLOCK_TO_OUTPUT) taken;
    if (taken) begin
      dout0 <= #(CLOCK_TO_OUTPUT) taken_pair[11:0];
      dout1 <= #(CLOCK_TO_OUTPUT) taken_pair[23:12];
    end

    taken <= sampled[7] === 1'b1 && sampled[6] === 1'b1;
    if (sampled[7] === 1'b1 && sampled[6] === 1'b1) begin
      taken_pair <= next_pair < pair_count ? samples[next_pair + 1][23:0] : {MID_SCALE, MID_SCALE};
      next_pair <= next_pair + 1;
    end
  end

endmodule
