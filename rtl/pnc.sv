// Phase-noise tracker and derotator
module pnc #(
  parameter int TABLE_DEPTH = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         s_axis_tvalid,
  input  logic [1:0]   s_axis_tuser,
  input  logic [79:0]  s_axis_tdata,
  output logic         m_axis_tvalid,
  output logic [1:0]   m_axis_tuser,
  output logic [95:0]  m_axis_tdata,
  input  logic         ptrs_valid,
  input  logic [15:0]  ptrs_phase,
  input  logic         ptrs_quality,
  input  logic [1:0]   ptrs_subarray,
  input  logic [383:0] host_in,
  output logic [383:0] host_out,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic        core_reset;
  logic        axi_reset;
  logic        core_reset_copy;
  logic        axi_reset_copy;

  logic        in_valid;
  logic        in_start;
  logic        in_long;
  logic [79:0] in_data;

  logic [11:0] slot_load;
  logic        buffer_write;
  logic        buffer_read;
  logic [8:0]  buffer_address;
  logic        serializer_load;
  logic        output_valid;

  logic [79:0] transport_data;
  logic [3:0]  transport_start;
  logic [3:0]  transport_long;

  logic [3:0]  rd_valid;
  logic [3:0]  rd_start;
  logic [3:0]  rd_long;
  logic [79:0] rd_data;

  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [9:0]  request_data;
  logic [1:0]  request_strobe;
  logic        response_toggle;
  logic [31:0] response_data;

  logic [6:0]  window_advance;
  logic [9:0]  tag_offset;
  logic        ev_late;
  logic        ev_duplicate;
  logic        ev_missing;
  logic        ev_low_quality;
  logic        update_quality;
  logic [7:0]  slope_quality;
  logic        hist_request;
  logic [6:0]  hist_address;
  logic        hist_done;
  logic [63:0] hist_data;

  logic        meas_write;
  logic [5:0]  meas_address;
  logic [16:0] meas_data;
  logic        process_request;
  logic [3:0]  process_symbol;
  logic [3:0]  process_present;
  logic        process_long;
  logic        process_done;

  logic        entry_valid;
  logic [1:0]  entry_lane;
  logic [3:0]  entry_symbol;
  logic [23:0] entry_phase;
  logic [15:0] entry_slope;
  logic [1:0]  entry_quality;

  // Lanes 1 to 3 leave their deadline and output marks unused, and the hold nets are kept for
  // the metal-only revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  deadline;
  logic [3:0]  deadline_symbol [4];
  logic [3:0]  hold;
  logic [3:0]  out_valid;
  logic [3:0]  out_start;
  logic [3:0]  out_long;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [23:0] lane_phase [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_start;
  logic [3:0]  lane_long;
  logic [19:0] lane_data [4];
  logic [12:0] lane_cosine [4];
  logic [12:0] lane_sine [4];

  logic [95:0] out_data;

  // reset synchronizers
  pnc_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset)
  );

  pnc_reset_sync u_aclk_reset_sync (
    .clk        (aclk),
    .reset_n_in (aresetn),
    .test_mode  (test_mode),
    .reset_out  (axi_reset)
  );

  // Registered copies, taken by the registers of the other domain and by the register handshake
  pnc_reset_copy u_core_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .test_mode (test_mode),
    .reset_out (core_reset_copy)
  );

  pnc_reset_copy u_axi_reset_copy (
    .clk       (aclk),
    .reset_in  (axi_reset),
    .test_mode (test_mode),
    .reset_out (axi_reset_copy)
  );

  // sample input and buffer control
  pnc_ingest u_ingest (
    .clk           (clk),
    .core_reset    (core_reset),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdata  (s_axis_tdata),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_long       (in_long),
    .in_data       (in_data)
  );

  pnc_buffer_ctrl u_buffer_ctrl (
    .clk             (clk),
    .core_reset      (core_reset),
    .in_valid        (in_valid),
    .slot_load       (slot_load),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .serializer_load (serializer_load),
    .output_valid    (output_valid)
  );

  // west transport, one stage for every lane
  always_ff @(posedge clk) begin
    transport_data <= in_data;
    transport_start <= {4{in_start}};
    transport_long <= {4{in_long}};
  end

  // buffer lanes
  pnc_buffer_lane u_lane0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .slot_load       (slot_load),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .serializer_load (serializer_load),
    .output_valid    (output_valid),
    .sample_data     (transport_data[19:0]),
    .sample_start    (transport_start[0]),
    .sample_long     (transport_long[0]),
    .rd_valid        (rd_valid[0]),
    .rd_start        (rd_start[0]),
    .rd_long         (rd_long[0]),
    .rd_data         (rd_data[19:0])
  );

  pnc_buffer_lane u_lane1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .slot_load       (slot_load),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .serializer_load (serializer_load),
    .output_valid    (output_valid),
    .sample_data     (transport_data[39:20]),
    .sample_start    (transport_start[1]),
    .sample_long     (transport_long[1]),
    .rd_valid        (rd_valid[1]),
    .rd_start        (rd_start[1]),
    .rd_long         (rd_long[1]),
    .rd_data         (rd_data[39:20])
  );

  pnc_buffer_lane u_lane2 (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .slot_load       (slot_load),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .serializer_load (serializer_load),
    .output_valid    (output_valid),
    .sample_data     (transport_data[59:40]),
    .sample_start    (transport_start[2]),
    .sample_long     (transport_long[2]),
    .rd_valid        (rd_valid[2]),
    .rd_start        (rd_start[2]),
    .rd_long         (rd_long[2]),
    .rd_data         (rd_data[59:40])
  );

  pnc_buffer_lane u_lane3 (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .slot_load       (slot_load),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .serializer_load (serializer_load),
    .output_valid    (output_valid),
    .sample_data     (transport_data[79:60]),
    .sample_start    (transport_start[3]),
    .sample_long     (transport_long[3]),
    .rd_valid        (rd_valid[3]),
    .rd_start        (rd_start[3]),
    .rd_long         (rd_long[3]),
    .rd_data         (rd_data[79:60])
  );

  // measurements and smoother
  pnc_ptrs_ingest u_ptrs_ingest (
    .clk             (clk),
    .core_reset      (core_reset),
    .ptrs_valid      (ptrs_valid),
    .ptrs_phase      (ptrs_phase),
    .ptrs_quality    (ptrs_quality),
    .ptrs_subarray   (ptrs_subarray),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_long         (in_long),
    .tag_offset      (tag_offset),
    .deadline        (deadline[0]),
    .deadline_symbol (deadline_symbol[0]),
    .ev_late         (ev_late),
    .ev_duplicate    (ev_duplicate),
    .ev_low_quality  (ev_low_quality),
    .meas_write      (meas_write),
    .meas_address    (meas_address),
    .meas_data       (meas_data),
    .process_request (process_request),
    .process_symbol  (process_symbol),
    .process_present (process_present),
    .process_long    (process_long),
    .process_done    (process_done)
  );

  pnc_smoother u_smoother (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .meas_write      (meas_write),
    .meas_address    (meas_address),
    .meas_data       (meas_data),
    .process_request (process_request),
    .process_symbol  (process_symbol),
    .process_present (process_present),
    .process_long    (process_long),
    .process_done    (process_done),
    .hist_request    (hist_request),
    .hist_address    (hist_address),
    .hist_done       (hist_done),
    .hist_data       (hist_data),
    .ev_missing      (ev_missing),
    .update_quality  (update_quality),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_symbol    (entry_symbol),
    .entry_phase     (entry_phase),
    .entry_slope     (entry_slope),
    .entry_quality   (entry_quality)
  );

  // lane tracking, tables and derotators
  pnc_interpolator #(
    .LANE (0)
  ) u_interp0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .rd_valid        (rd_valid[0]),
    .rd_start        (rd_start[0]),
    .rd_long         (rd_long[0]),
    .rd_data         (rd_data[19:0]),
    .window_advance  (window_advance),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_symbol    (entry_symbol),
    .entry_phase     (entry_phase),
    .entry_slope     (entry_slope),
    .entry_quality   (entry_quality),
    .deadline        (deadline[0]),
    .deadline_symbol (deadline_symbol[0]),
    .hold            (hold[0]),
    .slope_quality   (slope_quality[1:0]),
    .phase           (lane_phase[0]),
    .sample_valid    (lane_valid[0]),
    .sample_start    (lane_start[0]),
    .sample_long     (lane_long[0]),
    .sample_data     (lane_data[0])
  );

  pnc_rotation_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table0 (
    .clk    (clk),
    .phase  (lane_phase[0]),
    .cosine (lane_cosine[0]),
    .sine   (lane_sine[0])
  );

  pnc_derotator u_derot0 (
    .clk          (clk),
    .core_reset   (core_reset),
    .sample_valid (lane_valid[0]),
    .sample_start (lane_start[0]),
    .sample_long  (lane_long[0]),
    .sample_data  (lane_data[0]),
    .cosine       (lane_cosine[0]),
    .sine         (lane_sine[0]),
    .out_valid    (out_valid[0]),
    .out_start    (out_start[0]),
    .out_long     (out_long[0]),
    .out_data     (out_data[23:0])
  );

  pnc_interpolator #(
    .LANE (1)
  ) u_interp1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .rd_valid        (rd_valid[1]),
    .rd_start        (rd_start[1]),
    .rd_long         (rd_long[1]),
    .rd_data         (rd_data[39:20]),
    .window_advance  (window_advance),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_symbol    (entry_symbol),
    .entry_phase     (entry_phase),
    .entry_slope     (entry_slope),
    .entry_quality   (entry_quality),
    .deadline        (deadline[1]),
    .deadline_symbol (deadline_symbol[1]),
    .hold            (hold[1]),
    .slope_quality   (slope_quality[3:2]),
    .phase           (lane_phase[1]),
    .sample_valid    (lane_valid[1]),
    .sample_start    (lane_start[1]),
    .sample_long     (lane_long[1]),
    .sample_data     (lane_data[1])
  );

  pnc_rotation_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table1 (
    .clk    (clk),
    .phase  (lane_phase[1]),
    .cosine (lane_cosine[1]),
    .sine   (lane_sine[1])
  );

  pnc_derotator u_derot1 (
    .clk          (clk),
    .core_reset   (core_reset),
    .sample_valid (lane_valid[1]),
    .sample_start (lane_start[1]),
    .sample_long  (lane_long[1]),
    .sample_data  (lane_data[1]),
    .cosine       (lane_cosine[1]),
    .sine         (lane_sine[1]),
    .out_valid    (out_valid[1]),
    .out_start    (out_start[1]),
    .out_long     (out_long[1]),
    .out_data     (out_data[47:24])
  );

  pnc_interpolator #(
    .LANE (2)
  ) u_interp2 (
    .clk             (clk),
    .core_reset      (core_reset),
    .rd_valid        (rd_valid[2]),
    .rd_start        (rd_start[2]),
    .rd_long         (rd_long[2]),
    .rd_data         (rd_data[59:40]),
    .window_advance  (window_advance),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_symbol    (entry_symbol),
    .entry_phase     (entry_phase),
    .entry_slope     (entry_slope),
    .entry_quality   (entry_quality),
    .deadline        (deadline[2]),
    .deadline_symbol (deadline_symbol[2]),
    .hold            (hold[2]),
    .slope_quality   (slope_quality[5:4]),
    .phase           (lane_phase[2]),
    .sample_valid    (lane_valid[2]),
    .sample_start    (lane_start[2]),
    .sample_long     (lane_long[2]),
    .sample_data     (lane_data[2])
  );

  pnc_rotation_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table2 (
    .clk    (clk),
    .phase  (lane_phase[2]),
    .cosine (lane_cosine[2]),
    .sine   (lane_sine[2])
  );

  pnc_derotator u_derot2 (
    .clk          (clk),
    .core_reset   (core_reset),
    .sample_valid (lane_valid[2]),
    .sample_start (lane_start[2]),
    .sample_long  (lane_long[2]),
    .sample_data  (lane_data[2]),
    .cosine       (lane_cosine[2]),
    .sine         (lane_sine[2]),
    .out_valid    (out_valid[2]),
    .out_start    (out_start[2]),
    .out_long     (out_long[2]),
    .out_data     (out_data[71:48])
  );

  pnc_interpolator #(
    .LANE (3)
  ) u_interp3 (
    .clk             (clk),
    .core_reset      (core_reset),
    .rd_valid        (rd_valid[3]),
    .rd_start        (rd_start[3]),
    .rd_long         (rd_long[3]),
    .rd_data         (rd_data[79:60]),
    .window_advance  (window_advance),
    .entry_valid     (entry_valid),
    .entry_lane      (entry_lane),
    .entry_symbol    (entry_symbol),
    .entry_phase     (entry_phase),
    .entry_slope     (entry_slope),
    .entry_quality   (entry_quality),
    .deadline        (deadline[3]),
    .deadline_symbol (deadline_symbol[3]),
    .hold            (hold[3]),
    .slope_quality   (slope_quality[7:6]),
    .phase           (lane_phase[3]),
    .sample_valid    (lane_valid[3]),
    .sample_start    (lane_start[3]),
    .sample_long     (lane_long[3]),
    .sample_data     (lane_data[3])
  );

  pnc_rotation_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table3 (
    .clk    (clk),
    .phase  (lane_phase[3]),
    .cosine (lane_cosine[3]),
    .sine   (lane_sine[3])
  );

  pnc_derotator u_derot3 (
    .clk          (clk),
    .core_reset   (core_reset),
    .sample_valid (lane_valid[3]),
    .sample_start (lane_start[3]),
    .sample_long  (lane_long[3]),
    .sample_data  (lane_data[3]),
    .cosine       (lane_cosine[3]),
    .sine         (lane_sine[3]),
    .out_valid    (out_valid[3]),
    .out_start    (out_start[3]),
    .out_long     (out_long[3]),
    .out_data     (out_data[95:72])
  );

  // east output registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= out_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tuser <= {out_long[0], out_start[0]};
    m_axis_tdata <= out_data;
  end

  // host bus
  pnc_host_stages u_host (
    .clk      (clk),
    .host_in  (host_in),
    .host_out (host_out)
  );

  // AXI4-Lite and registers
  // Only the low ten data bits and two strobes reach a register field.
  pnc_axil u_axil (
    .aclk            (aclk),
    .axi_reset       (axi_reset),
    .axi_reset_copy  (axi_reset_copy),
    .core_reset      (core_reset_copy),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr[11:2]),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata[9:0]),
    .s_axil_wstrb    (s_axil_wstrb[1:0]),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr[11:2]),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  pnc_regs u_regs (
    .clk             (clk),
    .core_reset      (core_reset_copy),
    .axi_reset       (axi_reset_copy),
    .test_enable     (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .ev_late         (ev_late),
    .ev_duplicate    (ev_duplicate),
    .ev_missing      (ev_missing),
    .ev_low_quality  (ev_low_quality),
    .slope_quality0  (slope_quality[1:0]),
    .slope_quality1  (slope_quality[3:2]),
    .slope_quality2  (slope_quality[5:4]),
    .slope_quality3  (slope_quality[7:6]),
    .update_quality  (update_quality),
    .hist_request    (hist_request),
    .hist_address    (hist_address),
    .hist_done       (hist_done),
    .hist_data       (hist_data),
    .window_advance  (window_advance),
    .tag_offset      (tag_offset)
  );

  // The scan stage of the flow stitches the chains.
  assign scan_out = 8'd0;

endmodule
