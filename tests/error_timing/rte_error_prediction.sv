`timescale 1ns/1ps

module rte_error_prediction
  import rte_tb_pkg::*;
  import rte_error_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      edge_number,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        desc_marked,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [1:0]  res_tag,
  output logic [1:0]  res_region,
  output logic        res_last,
  output logic        res_marked,

  input  logic        cost_valid,
  input  logic        cost_ready,
  input  logic [63:0] cost_data
);

  // descriptors not yet offered, each with its residual beat count
  logic [63:0] wait_descriptor [$];
  int          wait_beats [$];
  longint      wait_from [$];
  bit          wait_marked [$];
  int          offered_beats;

  // residual of the accepted cus, sent cu by cu unless a cu is paused
  logic [1:0]  job_tag [$];
  int          job_beats [$];
  int          job_regions [$];
  int          job_sent [$];
  int          pause_at [4];
  int          job;

  bit          tag_busy [4];
  longint      tag_free_from [4];
  longint      residual_end [4];
  longint      cost_end [4];

  bit          extra_pending;
  logic [63:0] extra_descriptor;
  bit          extra_marked;
  bit          extra_offered;

  bit          stray_pending;
  logic [1:0]  stray_tag;
  longint      stray_from;
  bit          stray_offered;
  bit          region_pending;

  int          open_cus;
  int          accepted;
  int          offered_regions;
  bit          desc_taken;
  bit          res_taken;

  localparam int UNPAUSED = 1 << 30;

  function automatic void add_cu(input logic [63:0] descriptor, input int beats, input longint from_edge, input bit marked);
    wait_descriptor.push_back(descriptor);
    wait_beats.push_back(beats);
    wait_from.push_back(from_edge);
    wait_marked.push_back(marked);
  endfunction

  // a descriptor offered whatever the state of its tag, with no residual behind it
  function automatic void add_extra(input logic [63:0] descriptor, input bit marked);
    extra_pending = 1'b1;
    extra_descriptor = descriptor;
    extra_marked = marked;
  endfunction

  // the residual of a tag stops before beat index beat until resumed
  function automatic void pause(input int tag, input int beat);
    pause_at[tag] = beat;
  endfunction

  function automatic void resume(input int tag);
    pause_at[tag] = UNPAUSED;
  endfunction

  // one beat, res_last high, for a tag that holds no cu
  function automatic void add_stray(input int tag, input longint from_edge);
    stray_pending = 1'b1;
    stray_tag = 2'(tag);
    stray_from = from_edge;
  endfunction

  // the next beat that is not the last of its cu names another region than its own
  function automatic void wrong_region_next();
    region_pending = 1'b1;
  endfunction

  function automatic bit idle();
    return wait_descriptor.size() == 0 && !desc_valid && !extra_pending && job_tag.size() == 0 && !res_valid
      && !stray_pending && !region_pending && open_cus == 0;
  endfunction

  function automatic int waiting();
    return wait_descriptor.size();
  endfunction

  function automatic bit tag_free(input int tag);
    return !tag_busy[tag] && edge_number >= tag_free_from[tag];
  endfunction

  function automatic int region_count(input logic [63:0] descriptor);
    case (descriptor[11:9])
      ISP_HORIZONTAL, ISP_VERTICAL, TREE_HORIZONTAL, TREE_VERTICAL: return descriptor[12] ? 4 : 2;
      default: return 1;
    endcase
  endfunction

  function automatic logic [63:0] residual_beat(input int tag, input int beat);
    logic [63:0] data;

    for (int sample = 0; sample < 4; sample++) begin
      data[16*sample +: 16] = 16'(((beat * 4 + sample) * 37 + tag * 101) % 1023 - 511);
    end
    return data;
  endfunction

  // a tag is offered again only well after both its residual and its cost have closed
  function automatic void update_free(input int tag);
    if (residual_end[tag] >= 0 && cost_end[tag] >= 0) begin
      tag_busy[tag] = 1'b0;
      tag_free_from[tag] = cost_end[tag] + 4 > residual_end[tag] + 72 ? cost_end[tag] + 4 : residual_end[tag] + 72;
    end
  endfunction

  task automatic clear();
    wait_descriptor.delete();
    wait_beats.delete();
    wait_from.delete();
    wait_marked.delete();
    job_tag.delete();
    job_beats.delete();
    job_regions.delete();
    job_sent.delete();
    extra_pending = 1'b0;
    extra_offered = 1'b0;
    for (int tag = 0; tag < 4; tag++) begin
      pause_at[tag] = UNPAUSED;
      tag_busy[tag] = 1'b0;
      tag_free_from[tag] = 0;
      residual_end[tag] = -1;
      cost_end[tag] = -1;
    end
    stray_pending = 1'b0;
    stray_offered = 1'b0;
    region_pending = 1'b0;
    open_cus = 0;
    accepted = 0;
    desc_valid <= 1'b0;
    desc_marked <= 1'b0;
    res_valid <= 1'b0;
    res_marked <= 1'b0;
  endtask

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    desc_marked = 1'b0;
    res_valid = 1'b0;
    res_data = '0;
    res_tag = '0;
    res_region = '0;
    res_last = 1'b0;
    res_marked = 1'b0;
    clear();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
    end else begin

      // descriptor taken
      desc_taken = desc_valid && desc_ready;
      if (desc_taken && extra_offered) begin
        extra_offered = 1'b0;
        desc_valid <= 1'b0;
        desc_marked <= 1'b0;
      end else if (desc_taken) begin
        tag_busy[desc_data[1:0]] = 1'b1;
        residual_end[desc_data[1:0]] = -1;
        cost_end[desc_data[1:0]] = -1;
        job_tag.push_back(desc_data[1:0]);
        job_beats.push_back(offered_beats);
        job_regions.push_back(offered_regions);
        job_sent.push_back(0);
        open_cus++;
        accepted++;
        desc_valid <= 1'b0;
        desc_marked <= 1'b0;
      end

      // residual beat taken
      res_taken = res_valid && res_ready;
      if (res_taken) begin
        res_valid <= 1'b0;
        res_marked <= 1'b0;
        if (stray_offered) begin
          stray_offered = 1'b0;
        end else begin
          job_sent[job]++;
          if (job_sent[job] == job_beats[job]) begin
            residual_end[job_tag[job]] = edge_number;
            update_free(job_tag[job]);
            job_tag.delete(job);
            job_beats.delete(job);
            job_regions.delete(job);
            job_sent.delete(job);
          end
        end
      end

      // last cost record of a cu
      if (cost_valid && cost_ready && cost_data[52]) begin
        cost_end[cost_data[49:48]] = edge_number;
        update_free(cost_data[49:48]);
        open_cus--;
      end

      // next descriptor: an extra one, else the first waiting one whose tag is free
      if ((!desc_valid || desc_taken) && extra_pending) begin
        extra_pending = 1'b0;
        extra_offered = 1'b1;
        desc_valid <= 1'b1;
        desc_data <= extra_descriptor;
        desc_marked <= extra_marked;
      end else if (!desc_valid || desc_taken) begin
        for (int index = 0; index < wait_descriptor.size(); index++) begin
          if (edge_number + 1 >= wait_from[index] && !tag_busy[wait_descriptor[index][1:0]]
              && edge_number + 1 >= tag_free_from[wait_descriptor[index][1:0]]
              && !(desc_taken && desc_data[1:0] == wait_descriptor[index][1:0])) begin
            desc_valid <= 1'b1;
            desc_data <= wait_descriptor[index];
            desc_marked <= wait_marked[index];
            offered_beats = wait_beats[index];
            offered_regions = region_count(wait_descriptor[index]);
            wait_descriptor.delete(index);
            wait_beats.delete(index);
            wait_from.delete(index);
            wait_marked.delete(index);
            break;
          end
        end
      end

      // next residual beat, a stray one first
      if (!res_valid || res_taken) begin
        if (stray_pending && edge_number + 1 >= stray_from) begin
          stray_pending = 1'b0;
          stray_offered = 1'b1;
          res_valid <= 1'b1;
          res_data <= residual_beat(stray_tag, 0);
          res_tag <= stray_tag;
          res_region <= 2'd0;
          res_last <= 1'b1;
          res_marked <= 1'b1;
        end else begin
          job = -1;
          for (int index = 0; index < job_tag.size(); index++) begin
            if (job_sent[index] < pause_at[job_tag[index]]) begin
              job = index;
              break;
            end
          end
          if (job >= 0) begin
            res_valid <= 1'b1;
            res_data <= residual_beat(job_tag[job], job_sent[job]);
            res_tag <= job_tag[job];
            res_region <= 2'(job_beats[job] < job_regions[job] ? 0 : job_sent[job] / (job_beats[job] / job_regions[job]));
            res_last <= job_sent[job] == job_beats[job] - 1;
            res_marked <= 1'b0;
            if (region_pending && job_sent[job] < job_beats[job] - 1) begin
              region_pending = 1'b0;
              res_region <= 2'(job_beats[job] < job_regions[job] ? 1 : (job_sent[job] / (job_beats[job] / job_regions[job])) ^ 1);
              res_marked <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
