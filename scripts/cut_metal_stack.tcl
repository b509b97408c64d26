#!/usr/bin/env tclsh
# Run-time copy of the kit's technology, cut above a top metal layer
#
#   tclsh scripts/cut_metal_stack.tcl TOP_LAYER KIT_DIR OUT_DIR
#
# The copy only loses layers, with every via and via rule that names one of
# them, so the kit's DRC and LVS decks still apply. The kit's RC and track
# scripts are copied without their lines for those layers, and the
# extraction rules without the tables of those layers.

if {[llength $argv] != 3} {
  puts stderr "usage: cut_metal_stack.tcl TOP_LAYER KIT_DIR OUT_DIR"
  exit 2
}
lassign $argv top_layer kit_dir out_dir

proc fail {message} {
  puts stderr "cut_metal_stack: $message"
  exit 1
}

proc read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

set kit_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set lines [read_lines $kit_lef]

# Layers above the top routing layer
# V9 and Pad go as well: with M9 gone, V9 would join Pad straight to M7.
set layer_order {}
foreach line $lines {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    lappend layer_order $name
  }
}
set top_index [lsearch -exact $layer_order $top_layer]
if {$top_index < 0} {
  fail "$kit_lef has no layer $top_layer"
}
set removed [lrange $layer_order [expr {$top_index + 1}] end]
if {[llength $removed] == 0} {
  fail "$kit_lef has nothing above $top_layer"
}

# Top-level blocks that go
proc names_removed_layer {body removed} {
  foreach line $body {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && $name in $removed} {
      return 1
    }
  }
  return 0
}

set kept {}
set dropped {}
set block {}
set block_end ""
set block_drop 0
foreach line $lines {
  if {$block_end eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      set block [list $line]
      set block_end $name
      set block_drop [expr {$kind eq "LAYER" && $name in $removed}]
      continue
    }
    lappend kept $line
    continue
  }
  lappend block $line
  if {[regexp "^END\\s+[string map {. \\.} $block_end]\\s*\$" $line]} {
    if {$block_drop || [names_removed_layer $block $removed]} {
      lappend dropped $block_end
    } else {
      lappend kept {*}$block
    }
    set block_end ""
  }
}
if {$block_end ne ""} {
  fail "block $block_end in $kit_lef has no END"
}

# Nothing may still name a removed layer
proc named_layer {line removed} {
  foreach word [split [string map {; " "} $line]] {
    if {$word in $removed} {
      return $word
    }
  }
  return ""
}

foreach line $kept {
  set name [named_layer $line $removed]
  if {$name ne ""} {
    fail "line still names $name: $line"
  }
}

file mkdir $out_dir
write_lines [file join $out_dir tech7.lef] $kept
puts "tech7.lef: removed layers $removed"
puts "tech7.lef: removed blocks [lsort $dropped]"

# Extraction rules
# Tables are numbered by metal. Sections of the metals above the top one go,
# and so do the tables of lower metals that count a wire above the top.
if {![regexp {(\d+)$} $top_layer -> top_metal]} {
  fail "cannot number $top_layer"
}
set rules {}
set header {}
set skipping 0
set cut_tables 0
foreach line [read_lines [file join $kit_dir rcx_patterns.rules]] {
  if {[regexp {^LayerCount\s+\d+} $line]} {
    lappend rules "LayerCount $top_metal"
    continue
  }
  if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
    set numbers [regexp -all -inline {\d+} $rest]
    if {[llength $numbers] == 0} {
      # A section's heading is written only with a table that stays
      set header [list $line]
      set skipping 0
      continue
    }
    set skipping [expr {$metal > $top_metal}]
    foreach number $numbers {
      if {$number > $top_metal} {
        set skipping 1
      }
    }
    if {$skipping} {
      incr cut_tables
      continue
    }
    lappend rules {*}$header
    set header {}
  } elseif {[regexp {^END DensityModel} $line]} {
    set skipping 0
  } elseif {$skipping} {
    continue
  } elseif {[llength $header] > 0} {
    lappend header $line
    continue
  }
  lappend rules $line
}
write_lines [file join $out_dir rcx_patterns.rules] $rules
puts "rcx_patterns.rules: removed $cut_tables tables above M$top_metal"

# Run-time copies of the kit's Tcl that drop lines naming a removed layer
foreach {source target} [list \
    [file join $kit_dir setRC.tcl] setRC.tcl \
    [file join $kit_dir openRoad make_tracks.tcl] make_tracks.tcl] {
  set copy {}
  set cut 0
  foreach line [read_lines $source] {
    if {[named_layer $line $removed] ne ""} {
      incr cut
    } else {
      lappend copy $line
    }
  }
  write_lines [file join $out_dir $target] $copy
  puts "$target: removed $cut lines"
}
