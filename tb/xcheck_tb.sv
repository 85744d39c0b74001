// Four-state reset testbench of the clic netlist

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  // A reset takes two synchronizer flops and one synchronous clear to reach an
  // output register, so the outputs it holds are known from the fourth edge on.
  localparam int SYNC_CYCLES = 4;
  localparam int LATENCY = 71;
  localparam int TRAFFIC_START = 20;
  localparam int TRAFFIC_BEATS = 8;
  localparam logic [7:0] TRAFFIC_TAG = 8'h12;

  int  cycles;
  bit  core_reset;
  bit  traffic;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("xcheck: error, +cycles is required");
      $finish;
    end
    core_reset = !$test$plusargs("no_core_reset");
    traffic = $test$plusargs("traffic");
  end

  // Clocks
  // ring_clk starts 3.3 ns late so that its edges never meet a clk edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5ns clk = ~clk;

  initial begin
    #3.3ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        xch_tvalid = 1'b0;
  wire         xch_tready;
  logic [63:0] xch_tdata = '0;
  logic        xch_tlast = 1'b0;

  logic        rx0_tvalid = 1'b0;
  wire         rx0_tready;
  logic [31:0] rx0_tdata = '0;
  logic [12:0] rx0_tuser = '0;
  logic        rx0_tlast = 1'b0;

  logic        rx1_tvalid = 1'b0;
  wire         rx1_tready;
  logic [31:0] rx1_tdata = '0;
  logic [12:0] rx1_tuser = '0;
  logic        rx1_tlast = 1'b0;

  wire         cx0_tvalid;
  wire  [31:0] cx0_tdata;
  wire  [16:0] cx0_tuser;
  wire         cx0_tlast;

  wire         cx1_tvalid;
  wire  [31:0] cx1_tdata;
  wire  [16:0] cx1_tuser;
  wire         cx1_tlast;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  wire  [7:0]  scan_out;

  clic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .xch_tvalid     (xch_tvalid),
    .xch_tready     (xch_tready),
    .xch_tdata      (xch_tdata),
    .xch_tlast      (xch_tlast),
    .rx0_tvalid     (rx0_tvalid),
    .rx0_tready     (rx0_tready),
    .rx0_tdata      (rx0_tdata),
    .rx0_tuser      (rx0_tuser),
    .rx0_tlast      (rx0_tlast),
    .cx0_tvalid     (cx0_tvalid),
    .cx0_tdata      (cx0_tdata),
    .cx0_tuser      (cx0_tuser),
    .cx0_tlast      (cx0_tlast),
    .rx1_tvalid     (rx1_tvalid),
    .rx1_tready     (rx1_tready),
    .rx1_tdata      (rx1_tdata),
    .rx1_tuser      (rx1_tuser),
    .rx1_tlast      (rx1_tlast),
    .cx1_tvalid     (cx1_tvalid),
    .cx1_tdata      (cx1_tdata),
    .cx1_tuser      (cx1_tuser),
    .cx1_tlast      (cx1_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Resets
  int core_edges;
  int ring_edges;
  int core_release;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  initial begin
    rst_n = !core_reset;
    wait (core_edges == CORE_RESET_CYCLES);
    #0.25ns;
    rst_n = 1'b1;
    core_release = core_edges;
  end

  initial begin
    wait (ring_edges == RING_RESET_CYCLES);
    #2.5ns;
    ring_rst_n = 1'b1;
    $display("xcheck: reset %0s, core released after %0d clk edges, ring after %0d ring_clk edges",
             core_reset ? "both" : "ring only", core_release, ring_edges);
  end

  // Idle inputs
  // Data inputs take new known values on every falling edge while their valid
  // stays low; the traffic burst drives both lanes together from subcarrier 0.
  int beats_sent;

  always @(negedge clk) begin
    xch_tdata <= {$urandom, $urandom};
    xch_tlast <= $urandom;
    if (traffic && core_edges >= core_release + TRAFFIC_START && beats_sent < TRAFFIC_BEATS
        && core_release > 0) begin
      rx0_tvalid <= 1'b1;
      rx1_tvalid <= 1'b1;
      rx0_tuser <= {TRAFFIC_TAG, 5'd0};
      rx1_tuser <= {TRAFFIC_TAG, 5'd1};
      rx0_tlast <= 1'b0;
      rx1_tlast <= 1'b0;
    end else begin
      rx0_tvalid <= 1'b0;
      rx1_tvalid <= 1'b0;
      rx0_tuser <= $urandom;
      rx1_tuser <= $urandom;
      rx0_tlast <= $urandom;
      rx1_tlast <= $urandom;
    end
    rx0_tdata <= $urandom;
    rx1_tdata <= $urandom;
  end

  always @(posedge clk) begin
    if (rx0_tvalid === 1'b1 && rx0_tready === 1'b1) begin
      beats_sent++;
    end
  end

  always @(negedge ring_clk) begin
    ring_in_data <= $urandom;
  end

  // Checks
  // TLAST and the flags count only on a valid beat and ring_out_data only with
  // ring_out_valid, since the interface defines them nowhere else. scan_out has
  // no value in func mode. We still record every unknown of these as a note.
  localparam int SIGNALS = 13;
  localparam int RING_FIRST = 10;

  int      unknown_edges [SIGNALS];
  int      first_edge [SIGNALS];
  realtime first_time [SIGNALS];
  int      note_edges [SIGNALS];
  int      note_last_edge [SIGNALS];
  int      core_checked;
  int      ring_checked;
  int      beats_out [2];

  function automatic string signal_name(int index);
    case (index)
      0: return "rx0_tready";
      1: return "rx1_tready";
      2: return "xch_tready";
      3: return "cx0_tvalid";
      4: return "cx1_tvalid";
      5: return "cx0_tlast";
      6: return "cx1_tlast";
      7: return "cx0_tuser[16:13]";
      8: return "cx1_tuser[16:13]";
      9: return "scan_out[6:0]";
      10: return "ring_out_valid";
      11: return "ring_out_data";
      default: return "scan_out[7]";
    endcase
  endfunction

  task automatic note(int index, logic [31:0] value, logic defined, int edge_number);
    if (!$isunknown(value)) begin
      return;
    end
    if (defined !== 1'b0) begin
      if (unknown_edges[index] == 0) begin
        first_edge[index] = edge_number;
        first_time[index] = $realtime;
      end
      unknown_edges[index]++;
    end else begin
      note_edges[index]++;
      note_last_edge[index] = edge_number;
    end
  endtask

  always @(posedge clk) begin
    if (core_edges >= SYNC_CYCLES) begin
      core_checked++;
      note(0, rx0_tready, 1'b1, core_edges);
      note(1, rx1_tready, 1'b1, core_edges);
      note(2, xch_tready, 1'b1, core_edges);
      note(3, cx0_tvalid, 1'b1, core_edges);
      note(4, cx1_tvalid, 1'b1, core_edges);
      note(5, cx0_tlast, cx0_tvalid, core_edges);
      note(6, cx1_tlast, cx1_tvalid, core_edges);
      note(7, cx0_tuser[16:13], cx0_tvalid, core_edges);
      note(8, cx1_tuser[16:13], cx1_tvalid, core_edges);
      note(9, scan_out[6:0], 1'b0, core_edges);
      beats_out[0] += cx0_tvalid === 1'b1;
      beats_out[1] += cx1_tvalid === 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= SYNC_CYCLES) begin
      ring_checked++;
      note(10, ring_out_valid, 1'b1, ring_edges);
      note(11, ring_out_data, ring_out_valid, ring_edges);
      note(12, scan_out[7], 1'b0, ring_edges);
    end
  end

  // Report
  initial begin
    wait (core_release > 0 || !core_reset);
    wait (ring_rst_n === 1'b1);
    repeat (cycles) @(posedge clk);
    #0.1ns;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_edges[i] > 0 && i < RING_FIRST) begin
        $display("xcheck: %0s unknown at %0d ps (clk edge %0d), %0d edges", signal_name(i),
                 $rtoi(first_time[i] * 1000.0), first_edge[i], unknown_edges[i]);
      end else if (unknown_edges[i] > 0) begin
        $display("xcheck: %0s unknown at %0d ps (ring_clk edge %0d), %0d edges", signal_name(i),
                 $rtoi(first_time[i] * 1000.0), first_edge[i], unknown_edges[i]);
      end
      if (note_edges[i] > 0) begin
        $display("xcheck: note %0s unknown where undefined on %0d edges, last at %0s edge %0d", signal_name(i),
                 note_edges[i], i < RING_FIRST ? "core" : "ring", note_last_edge[i]);
      end
    end
    if (traffic) begin
      $display("xcheck: traffic %0d beats sent, %0d and %0d left on cx0 and cx1", beats_sent, beats_out[0],
               beats_out[1]);
    end
    $display("xcheck: done, %0d clk edges checked, %0d ring_clk edges checked, %0d beats sent", core_checked,
             ring_checked, beats_sent);
    $finish;
  end

endmodule
