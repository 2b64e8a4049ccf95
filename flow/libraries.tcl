# Liberty of each corner

# Cell revisions
# Sign-off times the cells with the flow platform's Liberty, revision 0.1.3, so the flow, the clock report,
# the views and their check read that revision. The kit's own copy is revision 0.1.4, which only the
# library revision analysis reads.
set liberty_cell_folders [dict create \
  0.1.3 $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib \
  0.1.4 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib]
set liberty_signoff_revision 0.1.3

# SRAM views
# The kit's SRAM Liberty is revision 1.0.0 for the two-port macro and 1.0.4 for the 512x64 one. The
# platform's copy of the 512x64 view, which sign-off finds first, has the same tables and writes one
# capacitance limit as a string, so the kit's copies serve both macros.
set liberty_sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty_sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Corners
# The SRAMs ship no -40 C view, so the fast corner uses their 1.32 V, -55 C models.
set liberty_corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C srams slow_1p08V_125C name slow_1p08V_125C rc max}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C srams fast_1p32V_m55C name fast_1p32V_m40C rc min}
}

# Check that a Liberty file states the expected revision
proc liberty_revision_of {file} {
  if {![file readable $file]} {
    error "libraries: no Liberty file $file"
  }
  set handle [open $file]
  set head [read $handle 4096]
  close $handle
  if {![regexp {revision\s*:\s*"?(?:\$Revision:\s*)?([0-9.]+)} $head -> revision]} {
    error "libraries: no revision in the header of $file"
  }
  return $revision
}

# Corner property: cells, srams, name or rc
proc liberty_corner {corner key} {
  if {![dict exists $::liberty_corners $corner]} {
    error "libraries: unknown corner '$corner'"
  }
  return [dict get $::liberty_corners $corner $key]
}

# Cell Liberty of one corner at one revision
proc liberty_cell_file {corner {revision ""}} {
  if {$revision eq ""} {
    set revision $::liberty_signoff_revision
  }
  if {![dict exists $::liberty_cell_folders $revision]} {
    error "libraries: no cell Liberty of revision '$revision'"
  }
  set file [dict get $::liberty_cell_folders $revision]/[liberty_corner $corner cells].lib
  set found [liberty_revision_of $file]
  if {$found ne $revision} {
    error "libraries: $file is revision $found, not $revision"
  }
  return $file
}

# SRAM Liberty of one corner
proc liberty_sram_files {corner} {
  set files {}
  foreach master $::liberty_sram_masters {
    set file $::liberty_sram_folder/${master}_[liberty_corner $corner srams].lib
    liberty_revision_of $file
    lappend files $file
  }
  return $files
}

# Every Liberty file of one corner, cells first and macros last
proc liberty_files {corner {revision ""}} {
  return [concat [list [liberty_cell_file $corner $revision]] [liberty_sram_files $corner]]
}

# Print one corner's files for make
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  puts [join [liberty_files {*}$::argv] " "]
}
