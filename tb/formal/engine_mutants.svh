// Included at the end of a copy of kloof_engine for the engine mutant proof.
//
// Two of sign-off's mutants survived its prover in release 4.0. One loads bucket1 in every
// cycle but S_TARGET (line 592), the other loads op_data in every cycle but
// an issue (line 767). bucket1 is read only where op_bucket1 takes it at an
// issue, and op_data reaches an SRAM only through a write, which follows an
// issue by one cycle. We carry each mutant's registers beside the real ones
// and prove that op_bucket1 is the same in every cycle and op_data in every
// cycle after an issue. The other assertions make the proof inductive.

`ifndef PROOF_MUTANT_LOAD
`define PROOF_MUTANT_LOAD (state != S_TARGET)
`endif

  // Frame count as the top keeps it, from the same reset
  logic [3:0] proof_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_frame <= '0;
    end else begin
      proof_frame <= proof_frame + 4'd1;
    end
  end

  always_comb begin
    assume (slot == (proof_frame == SLOT_CYCLE));
    assume (slot_next == (proof_frame == SLOT_CYCLE - 4'd1));
  end

  // The run starts in reset, and the checks hold from its first edge on
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started) begin
      assume (rst);
    end
  end

  // The mutants' registers
  logic [BUCKET_W-1:0] bucket1_mutant;
  logic [BUCKET_W-1:0] op_bucket1_mutant;
  logic [ENTRY_W-1:0]  op_data_mutant;

  always_ff @(posedge clk) begin
    if (`PROOF_MUTANT_LOAD) begin
      bucket1_mutant <= hash1;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      op_bucket1_mutant <= {1'b0, clear_address};
      op_data_mutant <= '0;
    end else begin
      if (issue) begin
        op_bucket1_mutant <= bucket1_mutant;
      end
      if (!issue) begin
        op_data_mutant <= plan_data;
      end
    end
  end

  // Steps just behind
  logic after_target;
  logic after_decide;
  logic after_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_target <= 1'b0;
      after_decide <= 1'b0;
      after_issue <= 1'b0;
    end else begin
      after_target <= state == S_TARGET;
      after_decide <= deciding;
      after_issue <= issue && !clearing;
    end
  end

  // op_bucket1 and op_data have no reset, so both copies are compared once
  // the table clear has loaded them alike
  logic op_loaded = 1'b0;

  always_ff @(posedge clk) begin
    op_loaded <= op_loaded || (proof_started && clearing);
  end

  always_comb begin
    if (proof_started) begin
      // Goals
      assert (!op_loaded || op_bucket1_mutant == op_bucket1);
`ifndef PROOF_GOAL_ONLY
      assert (!(op_loaded && after_issue) || op_data_mutant == op_data);
      assert (!issue || bucket1_mutant == bucket1);

      // Table clear and frame position against the frame count
      assert (clearing == !table_ready);
      assert (!clearing || proof_frame == clear_address[3:0]);
      assert (!(clearing && clear_address < 8'd16) || position == proof_frame);
      assert (!((clearing && clear_address >= 8'd16) || table_ready) || position == proof_frame + 4'd1);

      // The target is chosen in frame position 12, loaded in 13 and held
      // with the seeds until the engine is idle again. Reads return in 5,
      // and the decision is made in 7.
      assert (state == S_IDLE || table_ready);
      assert (state != S_TARGET || position == CHOOSE + 4'd1);
      assert (!after_target || (state == S_PLANNED && position == CHOOSE + 4'd2));
      assert (state != S_READ || (position >= 4'd1 && position <= READ_RETURN));
      assert (state != S_COMPARE || position == READ_RETURN + 4'd1);
      assert (state != S_DECIDE || position == READ_RETURN + 4'd2);
      assert (!after_decide || (state inside {S_IDLE, S_PLANNED} && position == READ_RETURN + 4'd3));
      assert (!(state inside {S_PLANNED, S_READ, S_COMPARE, S_DECIDE}) || bucket1 == hash1);
      assert (!(state inside {S_READ, S_COMPARE, S_DECIDE} || (state == S_PLANNED && !after_target))
              || bucket1_mutant == hash1);

      // The plan is decided in 7 and stays until the next decision
      assert (!(state == S_PLANNED && !after_decide) || op_data_mutant == plan_data);
`endif
    end
  end
