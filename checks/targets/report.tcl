# ==========================================================================
# report.tcl   Inputs, report lines and verdict for target scripts
# ==========================================================================

set ::report_lines {}

proc report {line} {
  lappend ::report_lines $line
}

# Writes the report and leaves the session with the verdict's status
proc finish {name passed figure} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  report "$verdict $name $figure"
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel [join $::report_lines "\n"]
  close $channel
  puts "$verdict $name $figure"
  exit [expr {$passed ? 0 : 1}]
}

# An input that cannot be read ends the check as a failure without a figure
proc give_up {name message} {
  puts stderr "$name: $message"
  report "Error      $message"
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    finish $name 0 none
  }
  puts "FAIL $name none"
  exit 2
}

proc require_env {name variables} {
  foreach variable $variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      give_up $name "$variable is not set"
    }
  }
}

proc require_files {name paths} {
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
      give_up $name "cannot read $path"
    }
  }
}

# Opens a database of its own, so several can be read in one session
proc open_database {name path} {
  require_files $name [list $path]
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    give_up $name "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up $name "$path holds no block"
  }
  return [$chip getBlock]
}

proc read_libraries {name paths} {
  require_files $name $paths
  foreach path $paths {
    if {[catch {read_liberty $path} message]} {
      give_up $name "cannot read $path: $message"
    }
  }
}

proc microns {block value} {
  return [expr {double($value) / [[[$block getDataBase] getTech] getDbUnitsPerMicron]}]
}
