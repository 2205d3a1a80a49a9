// ============================================================================
// activation_source.sv
// Activation-in stream source
// ============================================================================

module activation_source (
  input  logic         clock,
  input  logic         checking,
  input  longint       cycle,
  input  logic         act_ready,
  output logic [255:0] act_data,
  output logic         act_first,
  output logic         act_last,
  output logic         act_valid
);

  import gemv_data_package::*;

  // A job sends beats first_beat to end_beat of one vector. act_first marks
  // beat 0 when mark_first is set, and act_last marks beat last_beat.
  typedef struct {
    int unsigned seed;
    int          data_kind;
    int          first_beat;
    int          end_beat;
    bit          mark_first;
    int          last_beat;
  } job_t;

  job_t        jobs [$];
  job_t        job;
  bit          sending         = 1'b0;
  int          beat            = 0;
  bit          transfer        = 1'b0;
  int          gap_mode        = 0;
  int          accepted        = 0;
  int          job_accepted    = 0;
  longint      job_first_cycle = 0;
  int unsigned random_state    = 32'h0BAD_5EED;

  initial begin
    act_data  = '0;
    act_first = 1'b0;
    act_last  = 1'b0;
    act_valid = 1'b0;
    job       = '{0, 0, 0, 0, 1'b0, 0};
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Job queue
  task automatic send(int unsigned seed, int data_kind, int first_beat = 0, int end_beat = 255,
                      int last_beat = 255, bit mark_first = 1'b1);
    jobs.push_back('{seed, data_kind, first_beat, end_beat, mark_first, last_beat});
  endtask

  function automatic bit idle();
    return !sending && jobs.size() == 0;
  endfunction

  always @(negedge clock) begin
    // Beat taken at the last posedge
    if (transfer) begin
      if (job_accepted == 0)
        job_first_cycle = cycle;
      accepted++;
      job_accepted++;
      if (beat == job.end_beat)
        sending = 1'b0;
      else
        beat++;
    end

    if (!sending && jobs.size() > 0) begin
      job          = jobs.pop_front();
      beat         = job.first_beat;
      job_accepted = 0;
      sending      = 1'b1;
    end

    // A presented beat stays until taken; a gap is only chosen between beats.
    if (!(act_valid && !transfer && sending)) begin
      if (sending && checking && !(gap_mode != 0 && next_random() % 4 == 0)) begin
        act_valid = 1'b1;
        act_data  = activation_beat(job.seed, beat, job.data_kind);
        act_first = job.mark_first && beat == 0;
        act_last  = beat == job.last_beat;
      end else begin
        act_valid = 1'b0;
        for (int i = 0; i < 8; i++)
          act_data[32*i +: 32] = next_random();
        act_first = next_random() % 2 == 0;
        act_last  = next_random() % 2 == 0;
      end
    end

    transfer = act_valid && act_ready;
  end

endmodule
