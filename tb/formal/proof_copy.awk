# Copy of kloof_engine for the engine mutant proof: the engine's own concurrent
# assertions are left out, since the formal front end does not read them, and
# the proof's checks are included before endmodule
/: assert property/ { skipping = 1 }
skipping {
  if ($0 ~ /\);[ \t]*$/) {
    skipping = 0
  }
  next
}
/^endmodule/ {
  print "`include \"engine_mutants.svh\""
  print ""
}
{ print }
