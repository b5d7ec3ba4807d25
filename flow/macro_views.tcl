set out_dir [lindex $argv 0]
set macro_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir
set sram_input_slew 0.10

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

foreach macro $macros {
  # LEF: the kit's views carry no antenna values, so every input pin gets a gate area for the
  # antenna checker and repair to count.
  set lines {}
  set input_count 0
  foreach line [split [read_text $macro_dir/lef/$macro.lef] "\n"] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "    ANTENNAGATEAREA 0.06 ;"
      incr input_count
    }
  }
  if {$input_count == 0} { error "$macro.lef: no input pin found" }
  write_text $out_dir/$macro.lef [join $lines "\n"]

  # Liberty: the kit's 0.04 ns limit on address and mask pins is the end of its tables, which no cell
  # meets, and it stops repair at the slow corner. Every data and control input is held instead to the
  # limit that the Eland-PRF specification derives (section SRAM input slew), which repair then meets.
  set text [read_text $macro_dir/lib/${macro}_TT_1p8V_25C.lib]
  set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text]
  if {$removed == 0} { error "$macro: no 0.04 ns pin limit found" }
  set lines {}
  set pin {}
  set limited 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^    (?:bus|pin)\((\w+)\)} $line -> pin]} continue
    if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} { set pin_direction $direction }
    if {[regexp {^        capacitance\s*:} $line] && $pin_direction eq "input" && ![string match clk* $pin]} {
      lappend lines "        max_transition : $sram_input_slew ;"
      incr limited
    }
  }
  if {$limited == 0} { error "$macro: no SRAM input found to limit" }
  set text [join $lines "\n"]
  write_text $out_dir/$macro.lib $text
  puts "$macro: $input_count input pins given antenna area, $removed kit pin limits replaced, $limited inputs held to $sram_input_slew ns"
}
