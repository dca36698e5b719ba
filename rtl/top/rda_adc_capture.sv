// ADC capture

`default_nettype none

module rda_adc_capture (
  input  wire        core_clk,
  input  wire        core_srst,
  input  wire        scan_mode,

  // Configuration register
  input  wire        cfg_we,
  input  wire [31:0] cfg_wdata,
  output wire [31:0] cfg_rdata,

  // Macro pins
  output wire        adc_en,
  output wire        adc_strobe,
  output wire        adc_cal,
  output wire [1:0]  adc_gain,
  output wire [2:0]  adc_trim,
  input  wire [11:0] adc_dout0,
  input  wire [11:0] adc_dout1,
  input  wire        adc_drdy,

  // Samples
  output wire        sample_ready,
  output wire [11:0] sample_a,
  output wire [11:0] sample_b
);

  logic        en_q;
  logic        cal_q;
  logic [1:0]  gain_q;
  logic [2:0]  trim_q;
  logic [1:0]  phase;
  logic        strobe_q;
  logic        drdy_q;
  logic [11:0] dout0_q;
  logic [11:0] dout1_q;

  // Register the control inputs
  // Reset synchronously so that no control input moves inside the hold window after an edge.
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      en_q <= 1'b0;
      cal_q <= 1'b0;
      gain_q <= '0;
      trim_q <= '0;
    end else if (cfg_we) begin
      en_q <= cfg_wdata[0];
      cal_q <= cfg_wdata[1];
      gain_q <= cfg_wdata[3:2];
      trim_q <= cfg_wdata[6:4];
    end
  end

  assign cfg_rdata = {25'd0, trim_q, gain_q, cal_q, en_q};

  // Strobe one cycle in four
  always_ff @(posedge core_clk) begin
    if (core_srst || !en_q) begin
      phase <= '0;
      strobe_q <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      strobe_q <= phase == 2'd3;
    end
  end

  // Hold the inputs idle during scan
  assign adc_en = en_q && !scan_mode;
  assign adc_strobe = strobe_q && !scan_mode;
  assign adc_cal = cal_q && !scan_mode;
  assign adc_gain = scan_mode ? 2'd0 : gain_q;
  assign adc_trim = scan_mode ? 3'd0 : trim_q;

  // Register the outputs
  // The data flops load only with drdy, so they also hold the sample pair.
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      drdy_q <= 1'b0;
      dout0_q <= '0;
      dout1_q <= '0;
    end else begin
      drdy_q <= adc_drdy;
      if (adc_drdy) begin
        dout0_q <= adc_dout0;
        dout1_q <= adc_dout1;
      end
    end
  end

  assign sample_ready = drdy_q;
  assign sample_a = dout0_q;
  assign sample_b = dout1_q;

endmodule

`default_nettype wire
