module rte_recon_out #(
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // inverse lane results, sixteen samples each
  input  logic         result_valid,
  input  logic [255:0] result_data,
  input  logic [1:0]   result_tag,
  input  logic [1:0]   result_region,
  input  logic         result_last,
  output logic         result_credit,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic [1:0]   rec_tag,
  output logic [1:0]   rec_region,
  output logic         rec_last,

  // entries read by the distortion unit
  output logic         entry_valid,
  output logic [255:0] entry_data,
  input  logic         entry_done
);

  localparam int INDEX_BITS = $clog2(CREDITS);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [3:0][63:0] entry_samples [CREDITS];
  logic [1:0]       entry_tag [CREDITS];
  logic [1:0]       entry_region [CREDITS];
  logic             entry_last [CREDITS];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] send_pointer;
  logic [POINTER_BITS-1:0] distortion_pointer;
  logic [POINTER_BITS-1:0] free_pointer;
  logic [INDEX_BITS-1:0]   send_index;
  logic [1:0]              send_beat;
  logic                    send_pending;
  logic                    release_entry;

  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic [1:0]              beat_tag;
  logic [1:0]              beat_region;
  logic                    beat_last;
  logic [1:0]              send_beat_next;
  logic [POINTER_BITS-1:0] send_pointer_next;

  logic                    output_open;
  logic                    output_load;

  assign send_index = send_pointer[INDEX_BITS-1:0];
  assign send_pending = (send_pointer != write_pointer);

  // An entry is freed once its last beat is in the output register and
  // the distortion unit has read it.
  assign release_entry = (free_pointer != send_pointer) && (free_pointer != distortion_pointer);

  // entries
  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry_samples[write_pointer[INDEX_BITS-1:0]] <= result_data;
      entry_tag[write_pointer[INDEX_BITS-1:0]] <= result_tag;
      entry_region[write_pointer[INDEX_BITS-1:0]] <= result_region;
      entry_last[write_pointer[INDEX_BITS-1:0]] <= result_last;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      distortion_pointer <= '0;
      free_pointer <= '0;
      result_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(result_valid);
      distortion_pointer <= distortion_pointer + POINTER_BITS'(entry_done);
      free_pointer <= free_pointer + POINTER_BITS'(release_entry);
      result_credit <= release_entry;
    end
  end

  // A result that finds no beat waiting goes straight to the output
  // register, which keeps the 4x4 inverse latency within its budget.
  always_comb begin
    beat_valid = send_pending || result_valid;
    if (send_pending) begin
      beat_data = entry_samples[send_index][send_beat];
      beat_tag = entry_tag[send_index];
      beat_region = entry_region[send_index];
      beat_last = entry_last[send_index] && (send_beat == 2'd3);
    end else begin
      beat_data = result_data[63:0];
      beat_tag = result_tag;
      beat_region = result_region;
      beat_last = 1'b0;
    end
  end

  assign send_beat_next = send_beat + 2'd1;
  assign send_pointer_next = send_pointer + POINTER_BITS'(send_beat == 2'd3);

  // The ready port only chooses between holding these registers and loading
  // the beat prepared above from registers, because its input delay leaves
  // less than half of the cycle.
  assign output_open = !rec_valid || rec_ready;
  assign output_load = output_open && beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      send_beat <= 2'd0;
      send_pointer <= '0;
    end else begin
      if (output_open) begin
        rec_valid <= beat_valid;
      end
      if (output_load) begin
        send_beat <= send_beat_next;
        send_pointer <= send_pointer_next;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      rec_data <= beat_data;
      rec_tag <= beat_tag;
      rec_region <= beat_region;
      rec_last <= beat_last;
    end
  end

  assign entry_valid = (distortion_pointer != write_pointer);
  assign entry_data = entry_samples[distortion_pointer[INDEX_BITS-1:0]];

  entry_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && (write_pointer - free_pointer) == POINTER_BITS'(CREDITS)));
  entry_read: assert property (@(posedge clk) disable iff (!rst_n) !(entry_done && !entry_valid));

endmodule
