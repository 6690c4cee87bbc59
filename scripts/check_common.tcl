# Shared reporting and inputs of the project's own checks

set check_failed 0
set check_open 0

# A failed item whose key matches a row of signoff/pending is reported as
# open and does not fail the run.
proc pending_keys {} {
  set keys {}
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
      set line [string trim $line]
      if {$line ne "" && [string index $line 0] ne "#"} {
        lappend keys [lindex [split $line] 0]
      }
    }
    close $channel
  }
  return $keys
}

proc result {key ok text} {
  global check_failed check_open
  if {$ok} {
    puts "PASS  $key  $text"
    return
  }
  foreach pattern [pending_keys] {
    if {[string first ":" $pattern] < 0 && [string match $pattern $key]} {
      puts "OPEN  $key  $text"
      incr check_open
      return
    }
  }
  puts "FAIL  $key  $text"
  incr check_failed
}

proc note {text} {
  puts "NOTE  $text"
}

# Stops the check at once: an input that cannot be read is a failure.
proc cannot_run {text} {
  puts "FAIL  $text"
  puts "CHECK FAIL"
  exit 1
}

proc finish {} {
  global check_failed check_open
  if {$check_failed > 0} {
    puts "CHECK FAIL ($check_failed failed, $check_open open)"
    exit 1
  }
  if {$check_open > 0} {
    puts "CHECK OPEN ($check_open listed in signoff/pending)"
  } else {
    puts "CHECK PASS"
  }
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "the environment variable $name is not set"
  }
  return $::env($name)
}

# A variable of an ORFS config.mk, as the last assignment in the file sets it
proc flow_variable {config name} {
  if {![file readable $config]} {
    cannot_run "cannot read the flow settings $config"
  }
  set channel [open $config]
  set text [read $channel]
  close $channel
  set value ""
  foreach {line found} [regexp -all -inline -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(.*?)\\s*$" $text] {
    set value $found
  }
  return $value
}

proc open_database {file} {
  if {![file readable $file]} {
    cannot_run "cannot read the database $file"
  }
  if {[catch {read_db $file} message]} {
    cannot_run "cannot read the database $file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    cannot_run "the database $file holds no block"
  }
  return $block
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc rect_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_sram {master} {
  return [string match fakeram* [$master getName]]
}

proc is_fill {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# Standard cells counted as placed logic: taps, tree and repair buffers
# included, fill and decap left out
proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [is_fill $master]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
