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

  logic [255:0] entry_samples [CREDITS];
  logic [1:0]   entry_tag [CREDITS];
  logic [1:0]   entry_region [CREDITS];
  logic         entry_last [CREDITS];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] send_pointer;
  logic [POINTER_BITS-1:0] distortion_pointer;
  logic [POINTER_BITS-1:0] free_pointer;
  logic [INDEX_BITS-1:0]   send_index;
  logic [1:0]              send_beat;

  logic output_open;
  logic send_pending;
  logic load_stored;
  logic load_bypass;
  logic release_entry;

  assign send_index = send_pointer[INDEX_BITS-1:0];
  assign send_pending = (send_pointer != write_pointer);
  assign output_open = !rec_valid || rec_ready;
  assign load_stored = output_open && send_pending;

  // A result that finds the output idle goes straight to the output
  // register, which keeps the 4x4 inverse latency within its budget.
  assign load_bypass = output_open && !send_pending && result_valid;

  // An entry is freed once its last beat is in the output register and
  // the distortion unit has read it.
  assign release_entry = (free_pointer != send_pointer) && (free_pointer != distortion_pointer);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      send_pointer <= '0;
      distortion_pointer <= '0;
      free_pointer <= '0;
      send_beat <= 2'd0;
      rec_valid <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_stored || load_bypass) begin
        send_beat <= send_beat + 2'd1;
        if (send_beat == 2'd3) begin
          send_pointer <= send_pointer + 1'b1;
        end
      end
      if (entry_done) begin
        distortion_pointer <= distortion_pointer + 1'b1;
      end
      if (release_entry) begin
        free_pointer <= free_pointer + 1'b1;
      end
      rec_valid <= load_stored || load_bypass || (rec_valid && !rec_ready);
      result_credit <= release_entry;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry_samples[write_pointer[INDEX_BITS-1:0]] <= result_data;
      entry_tag[write_pointer[INDEX_BITS-1:0]] <= result_tag;
      entry_region[write_pointer[INDEX_BITS-1:0]] <= result_region;
      entry_last[write_pointer[INDEX_BITS-1:0]] <= result_last;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (load_stored) begin
      rec_data <= entry_samples[send_index][64*send_beat +: 64];
      rec_tag <= entry_tag[send_index];
      rec_region <= entry_region[send_index];
      rec_last <= entry_last[send_index] && (send_beat == 2'd3);
    end else if (load_bypass) begin
      rec_data <= result_data[63:0];
      rec_tag <= result_tag;
      rec_region <= result_region;
      rec_last <= 1'b0;
    end
  end

  assign entry_valid = (distortion_pointer != write_pointer);
  assign entry_data = entry_samples[distortion_pointer[INDEX_BITS-1:0]];

  entry_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && (write_pointer - free_pointer) == POINTER_BITS'(CREDITS)));
  entry_read: assert property (@(posedge clk) disable iff (!rst_n) !(entry_done && !entry_valid));

endmodule
