// Bad case for the engine mutant proof: a bucket1 that loads only while the
// engine is idle holds the hash of the previous target at the next issue.
// The trace from reset checks the goal alone, so it must fail on op_bucket1.
`define PROOF_MUTANT_LOAD (state == S_IDLE)
`define PROOF_GOAL_ONLY
