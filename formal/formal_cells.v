// Formal-only cells, read by the Verilog front end, which has $initstate and
// $anyseq; the miter and the SRAM stub place them as external modules

module formal_first_step (output first_step);
  assign first_step = $initstate;
endmodule

module formal_free_word_128 (output [127:0] word);
  assign word = $anyseq;
endmodule
