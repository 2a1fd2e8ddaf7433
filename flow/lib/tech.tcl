source flow/decon/setup.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set out [lindex $argv 0]
file mkdir $out/lib

proc find_one {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc read_text {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# liberty by corner
# Flops and clock gates come from LVT alone, so the SLVT sequential library is left out.
set corners {SS TT FF}
set groups(L) {AO INVBUF OA SIMPLE SEQ}
set groups(SL) {AO INVBUF OA SIMPLE}
set cell_names {}
foreach corner $corners {
  set libs($corner) {}
  foreach vt $synth(vt) {
    foreach group $groups($vt) {
      set source [find_one $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
      set target $out/lib/[regsub {\.gz$} [file tail $source] {}]
      if {[string match *.gz $source]} {
        exec gzip -dc $source > $target
      } else {
        file copy -force $source $target
      }
      lappend libs($corner) $target
      if {$corner eq "SS"} {
        lappend cell_names {*}[regsub -all {cell\s*\(\s*"?|"?\s*\)} [exec grep -oE {^\s*cell\s*\(\s*"?\w+"?\s*\)} $target] {}]
      }
    }
  }
}


# macros
# The fakeram views are typical only, so every corner reads the same file.
set macro_libs {}
set macro_lefs {}
foreach macro $design(macros) {
  lappend macro_libs [find_one $platform/lib/NLDM/$macro.lib]
  lappend macro_lefs [find_one $platform/lef/$macro.lef]
}

# merged lef
set tech_lef [find_one $platform/lef/asap7_tech_1x_*.lef]
set tech_text [read_text $tech_lef]
set end [string last "END LIBRARY" $tech_text]
set merged [string range $tech_text 0 [expr {$end - 1}]]
set site_done 0
foreach vt $synth(vt) {
  set keep 0
  foreach line [split [read_text [find_one $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] \n] {
    if {[regexp {^SITE } $line]} {
      set keep [expr {!$site_done}]
      set site_done 1
    } elseif {[regexp {^MACRO (\S+)} $line -> name]} {
      # sequential cells are LVT only
      set keep [expr {$vt eq "L" || ![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]}]
    }
    if {$keep} {
      append merged $line\n
    }
    if {[regexp {^END (\S+)$} $line -> name] && $name ne "LIBRARY"} {
      set keep 0
    }
  }
}
append merged "\nEND LIBRARY\n"
write_text $out/merged.lef $merged

# dont use
# The platform's own list comes first, and every addition only narrows the choice.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFLQN*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
}
set reasons {
  "platform: sub-unit drives ease congestion"
  "platform: sub-unit drives ease congestion"
  "platform: scan flops are placed by the swap script, not by mapping"
  "platform: clock gates are instantiated in the RTL"
  "no scan twin with a Q output, and Yosys maps every flop to it"
  "falling edge, no scan twin with a Q output"
  "falling edge, the design has none"
  "asynchronous set and reset, no scan flop has either"
  "latches, so an inferred latch fails mapping"
  "latches, so an inferred latch fails mapping"
}
foreach pattern $dont_use {
  if {[llength [lsearch -all -glob $cell_names $pattern]] == 0} {
    error "dont_use pattern $pattern matches no cell"
  }
}

# clock and hold cells
# The platform bars the HB delay cells (*xp*), so hold repair buffers with BUFx2.
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_inverters {INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L}
set hold_cells {BUFx2_ASAP7_75t_L}
foreach cell [concat $clock_cells $clock_inverters $hold_cells TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L] {
  if {$cell ni $cell_names} {
    error "cell $cell not in the libraries"
  }
}
if {![regexp {\nMACRO TAPCELL_ASAP7_75t_L\n} $merged]} {
  error "TAPCELL_ASAP7_75t_L missing from the merged LEF"
}

# tracks
# The platform's pitches and offsets, without the Pad layer that nothing routes on.
set tracks ""
foreach line [split [read_text $platform/openRoad/make_tracks.tcl] \n] {
  if {[regexp {^make_tracks (M\d)} $line]} {
    append tracks $line\n
  }
}
write_text $out/tracks.tcl $tracks

# layer rc
# The platform's set_layer_rc and set_wire_rc lines come first, and the fit to
# this block's extraction overrides every figure that it has. M1, which holds
# only pins, keeps the platform's. M8 and M9 take the first resistance of the
# extraction rules, since the platform leaves them at zero.
set rc ""
foreach line [split [read_text $platform/setRC.tcl] \n] {
  if {[regexp {^set_(layer|wire)_rc} $line]} {
    append rc $line\n
  }
}
set rules [read_text $platform/rcx_patterns.rules]
foreach metal {8 9} {
  if {![regexp "\nMetal $metal RESOVER 0\n\[^\n\]*\n(\[^\n\]*)\n" $rules -> row]} {
    error "no resistance for M$metal in the extraction rules"
  }
  append rc "set_layer_rc -layer M$metal -resistance [lindex $row 3]\n"
}

# Each grade has its own fit (layer_rc.tcl for decon, layer_rc_e4.tcl for
# decon_e4), and the set-up writes one RC file for each.
foreach {grade fit_file} {decon flow/decon/layer_rc.tcl decon_e4 flow/decon/layer_rc_e4.tcl} {
  set fit_lines [split [read_text $fit_file] \n]
  if {![string match "# generated by scripts/fit_layer_rc.tcl from *" [lindex $fit_lines 0]]} {
    error "$fit_file does not name its generator"
  }
  set grade_rc $rc
  append grade_rc "# fit [string range [lindex $fit_lines 0] 2 end]\n"
  set fitted 0
  foreach line [lrange $fit_lines 1 end] {
    if {[regexp {^(set_(layer|wire|ndr)_rc [^;#]*[^;#\s])} $line -> command]} {
      append grade_rc $command\n
      incr fitted
    } elseif {[string trim $line] ne ""} {
      error "$fit_file: line not read: $line"
    }
  }
  if {$fitted == 0} {
    error "$fit_file holds no figure"
  }
  write_text $out/rc_$grade.tcl $grade_rc
}

# settings
set channel [open $out/platform.tcl w]
puts $channel "set tech(lef) [list $out/merged.lef]"
puts $channel "set tech(macro_lefs) [list $macro_lefs]"
puts $channel "set tech(macro_libs) [list $macro_libs]"
foreach corner $corners {
  puts $channel "set tech(libs,[string tolower $corner]) [list $libs($corner)]"
}
puts $channel "set tech(seq_lib,ss) [list [lsearch -inline $libs(SS) *SEQ_LVT*]]"
puts $channel "set tech(site) asap7sc7p5t"
puts $channel "set tech(row_height) 0.27"
puts $channel "set tech(site_width) 0.054"
puts $channel "set tech(tap_cell) TAPCELL_ASAP7_75t_L"
puts $channel "set tech(tie_high) {TIEHIx1_ASAP7_75t_L H}"
puts $channel "set tech(tie_low) {TIELOx1_ASAP7_75t_L L}"
puts $channel "set tech(dont_use) [list $dont_use]"
puts $channel "set tech(clock_cells) [list $clock_cells]"
puts $channel "set tech(clock_inverters) [list $clock_inverters]"
puts $channel "set tech(hold_cells) [list $hold_cells]"
puts $channel "set tech(tracks) [list $out/tracks.tcl]"
puts $channel "set tech(rc,decon) [list $out/rc_decon.tcl]"
puts $channel "set tech(rc,decon_e4) [list $out/rc_decon_e4.tcl]"
close $channel

set channel [open $out/dont_use.txt w]
foreach pattern $dont_use reason $reasons {
  puts $channel [format "%-26s %s" $pattern $reason]
}
close $channel
puts "tech: [llength $cell_names] cells, [llength $dont_use] dont_use patterns, written to $out"
