# ============================================================================
# check_bench_ram_enables.tcl  Bench runs on the memory enable mutants
# ============================================================================

# Every run of the design's bench, the configuration's extra runs included,
# must fail on each mutated copy of the RTL with the message of the bench's
# memory pin check for the mutated macro, and pass on the design itself.
# The runs use Verilator with the options of the sign-off's bench runs.

package require json

set check_name bench-ram-enables
set here [file dirname [file normalize [info script]]]
source [file join $here simulation.tcl]

set arguments [simulation_arguments {
  threads     4
  seconds     120
  design      design.json
  config      signoff/tcam_top.toml
  cell_models tb/models/ICGx1_ASAP7_75t_R.sv
} {definitions run}]
dict with arguments {}

simulation_require [concat $definitions $design $config $cell_models]
set mutants {}
foreach file $definitions {
  set before [llength $mutants]
  source $file
  if {[llength $mutants] == $before} {
    simulation_fail "$file defines no mutant"
  }
}

# ----------------------------------------------------------------------------
# Design and runs
# ----------------------------------------------------------------------------

set stream [open $design]
set design_text [read $stream]
close $stream
if {[catch {json::json2dict $design_text} project]} {
  simulation_fail "$design does not parse: $project"
}
set rtl_files   [dict get $project files]
set bench       [dict get $project bench]
set bench_top   [dict get $bench top]
set bench_files [dict get $bench files]
set period_ns   [format %g [dict get [lindex [dict get $project clocks] 0] period_ns]]
set run_plusargs [dict get $bench plusargs]

# A key's quoted strings, from a scalar or an array over several lines
proc table_strings {body key} {
  if {![regexp -indices -line "^\\s*$key\\s*=\\s*" $body match]} {
    return {}
  }
  set value [string range $body [expr {[lindex $match 1] + 1}] end]
  if {[string index $value 0] eq "\["} {
    set value [string range $value 0 [string first "\]" $value]]
  } else {
    set value [lindex [split $value "\n"] 0]
  }
  set strings {}
  foreach {match text} [regexp -all -inline {"([^"]*)"} $value] {
    lappend strings $text
  }
  return $strings
}

# Tables of the configuration and of the files that it includes, each up
# to the next header
proc config_tables {path} {
  simulation_require [list $path]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set tables {}
  set header ""
  set preamble ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\[\[?[\w.]+\]\]?)\s*$} $line -> header]} {
      lappend tables [list $header ""]
    } elseif {$header ne ""} {
      lset tables end 1 "[lindex $tables end 1]$line\n"
    } else {
      append preamble "$line\n"
    }
  }
  set included {}
  foreach file [table_strings $preamble include] {
    lappend included {*}[config_tables $file]
  }
  return [concat $included $tables]
}

# Memory models and extra runs of the configuration
set memory_models {}
set extra_runs    0
foreach table [config_tables $config] {
  lassign $table header body
  switch -- $header {
    {[[macro]]} {
      lappend memory_models {*}[table_strings $body model]
    }
    {[[extra_bench]]} {
      if {[table_strings $body top] ne $bench_top} {
        simulation_fail "an extra bench of $config has the top [table_strings $body top], not $bench_top"
      }
      foreach plusargs [table_strings $body plusargs] {
        lappend run_plusargs $plusargs
        incr extra_runs
      }
    }
  }
}
if {[llength $memory_models] == 0} {
  simulation_fail "$config names no memory model"
}
simulation_require [concat $rtl_files $bench_files $memory_models]

# Named as the sign-off names its runs
set runs {}
foreach plusargs $run_plusargs {
  set words {}
  foreach word $plusargs {
    lappend words [string trimleft $word +]
  }
  lappend runs [join $words ,] $plusargs
}
if {[llength $runs] == 0} {
  simulation_fail "$design gives the bench no run"
}

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

# Each edit replaces text that occurs exactly once in the named file
proc mutant_copy {mutant folder} {
  set name  [dict get $mutant name]
  set texts [dict create]
  foreach edit [dict get $mutant edits] {
    lassign $edit named old new
    set path ""
    foreach candidate $::rtl_files {
      if {[file tail $candidate] eq [file tail $named]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      simulation_fail "$name: the design's files hold no [file tail $named]"
    }
    if {![dict exists $texts $path]} {
      set stream [open $path]
      dict set texts $path [read $stream]
      close $stream
    }
    set text  [dict get $texts $path]
    set count [regexp -all "***=$old" $text]
    if {$count != 1} {
      simulation_fail "$name: the text '[string trim $old]' is found $count times in $path, once expected"
    }
    set start [string first $old $text]
    dict set texts $path [string replace $text $start [expr {$start + [string length $old] - 1}] $new]
  }

  file mkdir [file join $folder rtl]
  set files {}
  foreach path $::rtl_files {
    if {[dict exists $texts $path]} {
      set copy   [file join $folder rtl [file tail $path]]
      set stream [open $copy w]
      puts -nonewline $stream [dict get $texts $path]
      close $stream
      lappend files $copy
    } else {
      lappend files $path
    }
  }
  return $files
}

# The message that the bench's check gives for the mutated macro, unless
# the mutant names its own
proc expected_message {mutant} {
  if {[dict exists $mutant expect]} {
    return [dict get $mutant expect]
  }
  set macro [join [lrange [split [lindex [dict get $mutant site] 0] .] 0 2] .]
  switch -- [dict get $mutant macro] {
    active  { return "memory enable: $macro read at edge" }
    shadow  { return "memory clock: $macro clocked at edge" }
    default { simulation_fail "[dict get $mutant name]: macro kind '[dict get $mutant macro]' not known" }
  }
}

# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------

proc build {folder rtl} {
  file mkdir $folder
  set files [concat $rtl $::memory_models $::cell_models $::bench_files]
  set log   [file join $folder build.log]
  set words [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j $::threads --Mdir [file join $folder obj] --top-module $::bench_top -o bench {*}$files]
  file delete -force [file join $folder obj]
  if {[catch {exec {*}$words >& $log} message] || ![file executable [file join $folder obj bench]]} {
    simulation_fail "the build in $folder failed ([lindex [split $message "\n"] 0]), see $log"
  }
  file delete {*}[glob -nocomplain -directory [file join $folder obj] *.gch]
}

# At most threads jobs at a time; each exit status lands in job_status
proc run_jobs {jobs} {
  set ::running 0
  while {[llength $jobs] > 0 || $::running > 0} {
    while {[llength $jobs] > 0 && $::running < $::threads} {
      set jobs [lassign $jobs key words log]
      set log_stream [open $log w]
      set channel    [open |[list timeout $::seconds {*}$words 2>@1] r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list job_output $channel $log_stream $key]
      incr ::running
    }
    vwait ::running
  }
}

proc job_output {channel log_stream key} {
  puts -nonewline $log_stream [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code   [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  close $log_stream
  set ::job_status($key) $status
  incr ::running -1
}

file delete -force $run
set started [clock milliseconds]
set variants [list design $rtl_files]
foreach mutant $mutants {
  set name [dict get $mutant name]
  lappend variants $name [mutant_copy $mutant [file join $run $name]]
}
foreach {variant files} $variants {
  build [file join $run $variant] $files
}
puts "built the design and [llength $mutants] mutants in [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

set jobs {}
foreach {variant files} $variants {
  set folder [file join $run $variant]
  file mkdir [file join $folder runs]
  foreach {name plusargs} $runs {
    set words [list [file normalize [file join $folder obj bench]] +verilator+seed+1 {*}$plusargs +period_ns=$period_ns]
    lappend jobs "$variant $name" $words [file join $folder runs $name.log]
  }
}
run_jobs $jobs
puts "ran [expr {[llength $jobs] / 3}] runs in [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A run that did not end by itself is never a verdict either way
proc run_text {key log} {
  set status $::job_status($key)
  if {$status == 124} {
    return [list "" "did not end within $::seconds s"]
  }
  if {$status != 0} {
    return [list "" "ended with status $status"]
  }
  set stream [open $log]
  set text   [read $stream]
  close $stream
  return [list $text ""]
}

set failed {}
foreach {name plusargs} $runs {
  lassign [run_text "design $name" [file join $run design runs $name.log]] text problem
  if {$problem eq "" && [regexp -line {^.*(BENCH FAIL|%Error|Assertion failed).*$} $text line]} {
    set problem "failed: [string range $line 0 150]"
  } elseif {$problem eq "" && ![regexp -line {^BENCH PASS} $text]} {
    set problem "ended without BENCH PASS"
  }
  if {$problem ne ""} {
    puts "  design, run $name: the bench $problem"
    lappend failed design
  }
}
if {"design" ni $failed} {
  puts "design: [expr {[llength $runs] / 2}] of [expr {[llength $runs] / 2}] runs pass,\
    $extra_runs of them the extra runs of $config"
}

foreach mutant $mutants {
  set name     [dict get $mutant name]
  set message  [expected_message $mutant]
  set folder   [file join $run $name]
  set caught   0
  set first    ""
  set some     [expr {[dict exists $mutant runs] && [dict get $mutant runs] eq "some"}]
  foreach {run_name plusargs} $runs {
    set log [file join $folder runs $run_name.log]
    lassign [run_text "$name $run_name" $log] text problem
    if {$problem eq "" && $some && [regexp -line {^BENCH PASS} $text] && ![regexp -line {^BENCH FAIL} $text]} {
      continue
    } elseif {$problem eq "" && ![regexp -line {^BENCH FAIL} $text]} {
      set problem "passed"
    } elseif {$problem eq "" && ![regexp -line "^BENCH ERROR.*[string map {[ \\[ ] \\] . \\.} $message].*$" $text line]} {
      set problem "failed without '$message'"
    }
    if {$problem ne ""} {
      puts "  $name, run $run_name: the bench $problem, see $log"
      lappend failed $name
    } else {
      incr caught
      if {$first eq ""} {
        set first [string range $line 0 150]
      }
    }
  }
  if {$caught == 0} {
    puts "  $name: no run fails"
    lappend failed $name
  } elseif {$name ni $failed} {
    puts "seen to fail: $folder/runs ($name, [dict get $mutant site]): $caught of\
      [expr {[llength $runs] / 2}] runs, first $first"
  }
}

set seconds_taken [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failed] > 0} {
  simulation_fail "problems in [join [lsort -unique $failed] {, }] ($seconds_taken s)"
}
puts "PASS  $check_name: the design passes, and the bench fails on\
  [join [lmap mutant $mutants {dict get $mutant name}] {, }] ($seconds_taken s)"
