// Resolve unit: averages the closed tile's pixels and sends them as 32 beats of eight pixels.
// Once started it reads the four color banks of one pixel a cycle, row by row and left half first,
// and sends each pixel through the four channel means into an eight-pixel assembly register and
// then the output register. Reads run at most 16 pixels ahead of the beats taken at the port, so
// back-pressure never overruns the assembly. After the last beat the written bits are cleared.
module rop_resolve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             flush_start,
  input  logic [63:0]      clear_color,

  output logic             read_enable,
  output logic [7:0]       read_address,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]       written_row_address,
  input  logic [3:0][15:0] row_written,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [511:0]     res_data,
  output logic [3:0]       res_row,
  output logic             res_half,
  output logic             res_last,

  output logic             flushing,
  output logic             tile_clear
);

  localparam int MEAN_STAGES = 5;

  // Flush control
  logic [8:0] issue_count;
  logic [4:0] outstanding;
  logic       issue;
  logic       beat_taken;

  assign issue      = flushing && !issue_count[8] && !outstanding[4];
  assign beat_taken = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (flush_start) begin
      flushing <= 1'b1;
    end else if (tile_clear) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_start) begin
      issue_count <= '0;
    end else if (issue) begin
      issue_count <= issue_count + 9'd1;
    end
  end

  // Pixels read and not yet sent: one beat at the port and one in the pipe and assembly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(issue) - (beat_taken ? 5'd8 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= issue_count[7:0];
  end

  // The written bits of a pixel row are picked at issue and the pixel's own bits in the read cycle.
  logic [3:0][15:0] written_row;

  assign written_row_address = issue_count[7:4];

  always_ff @(posedge clk) begin
    written_row <= row_written;
  end

  // Datapath clock, open while flushing
  logic resolve_clk;

  rop_clock_gate u_resolve_gate (
    .clk        (clk),
    .enable     (flushing),
    .test_enable(scan_en),
    .gated_clk  (resolve_clk)
  );

  // Read data, with unwritten samples taking the clear color
  logic             rd_valid;
  logic [2:0]       rd_slot;
  logic [3:0]       rd_written;
  logic [3:0][3:0][15:0] channel_samples;
  logic [3:0][15:0] pixel_mean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_enable;
    end
  end

  always_ff @(posedge resolve_clk) begin
    rd_slot <= read_address[2:0];
    for (int bank = 0; bank < 4; bank++) begin
      rd_written[bank] <= written_row[bank][read_address[3:0]];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      for (int bank = 0; bank < 4; bank++) begin
        channel_samples[channel][bank] = rd_written[bank] ? read_data[bank][16*channel +: 16]
                                                           : clear_color[16*channel +: 16];
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_mean
    rop_fp16_mean u_mean (
      .clk    (resolve_clk),
      .samples(channel_samples[channel]),
      .mean   (pixel_mean[channel])
    );
  end

  // Valid and slot alongside the means
  logic       mean_valid [MEAN_STAGES];
  logic [2:0] mean_slot  [MEAN_STAGES];
  logic       result_valid;
  logic [2:0] result_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < MEAN_STAGES; s++) begin
        mean_valid[s] <= 1'b0;
      end
    end else begin
      mean_valid[0] <= rd_valid;
      for (int s = 1; s < MEAN_STAGES; s++) begin
        mean_valid[s] <= mean_valid[s-1];
      end
    end
  end

  always_ff @(posedge resolve_clk) begin
    mean_slot[0] <= rd_slot;
    for (int s = 1; s < MEAN_STAGES; s++) begin
      mean_slot[s] <= mean_slot[s-1];
    end
  end

  assign result_valid = mean_valid[MEAN_STAGES-1];
  assign result_slot  = mean_slot[MEAN_STAGES-1];

  // Assembly of one beat
  logic [7:0]       slot_clk;
  logic [7:0][63:0] assembly;
  logic             assembly_full;
  logic             transfer;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    rop_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (result_valid && result_slot == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[i])
    );

    logic [63:0] pixel;

    always_ff @(posedge slot_clk[i]) begin
      pixel <= pixel_mean;
    end

    assign assembly[i] = pixel;
  end

  assign transfer = assembly_full && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
    end else if (result_valid && result_slot == 3'd7) begin
      assembly_full <= 1'b1;
    end else if (transfer) begin
      assembly_full <= 1'b0;
    end
  end

  // Output register
  logic [4:0] beat_count;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_start) begin
      beat_count <= '0;
    end else if (transfer) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (transfer) begin
      res_valid <= 1'b1;
    end else if (beat_taken) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_row  <= '0;
      res_half <= 1'b0;
      res_last <= 1'b0;
    end else if (transfer) begin
      res_row  <= beat_count[4:1];
      res_half <= beat_count[0];
      res_last <= beat_count == 5'd31;
    end
  end

  rop_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= assembly;
  end

  // Reset clears the written bits through tile_clear as well, which keeps them off the reset tree.
  always_ff @(posedge clk) begin
    tile_clear <= !rst_n || (beat_taken && res_last);
  end

endmodule
