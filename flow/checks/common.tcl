# procedures shared by the project's own layout and timing checks
set ::root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::failures 0
set ::flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set ::flow_home $::env(FLOW_HOME)
}
set ::platform $::flow_home/platforms/asap7
set ::scratch $::root/build/reports
set ::check_script [file normalize $::argv0]

# A session that runs longer than this is stopped and fails.
set ::time_limit 3600

proc in_session {} {
  return [info exists ::env(CHECK_SESSION)]
}

# results of each level's flow run and sign-off run
proc flow_result {design stage} {
  return build/flow/$design/results/asap7/$design/base/$stage
}

proc signoff_result {design path} {
  return build/signoff/$design/$path
}

# --name value pairs over the defaults; an unknown name is an error
proc options {defaults} {
  set options $defaults
  dict set options self-test 0
  set arguments $::argv
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {$word eq "--self-test"} {
      dict set options self-test 1
      continue
    }
    if {![regexp {^--(.+)$} $word -> name] || ![dict exists $defaults $name] || ![llength $arguments]} {
      puts stderr "usage: [file tail $::argv0] [join [lmap {key value} $defaults {format {[--%s %s]} $key $value}]] \[--self-test\]"
      exit 2
    }
    set arguments [lassign $arguments value]
    dict set options $name $value
  }
  return $options
}

proc result {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures failures"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

# A check that cannot run fails.
proc cannot_run {name message} {
  puts "FAIL  $name could not run: $message"
  puts "$name: failed"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return [file normalize $path]
}

# flow settings, as make sees them
proc setting {name {design ""}} {
  set files [list $::root/flow/settings.mk]
  if {$design ne ""} {
    set files [linsert $files 0 $::root/flow/$design/config.mk]
  }
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export $name\\s*\[:?\]?=\\s*(.*)$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "no flow setting $name"
}

# the kit's name of a corner, as the libraries and sign-off's parasitics use it
proc corner_code {corner} {
  return [dict get {slow SS fast FF typical TT} $corner]
}

# The kit's NLDM libraries of a corner as the platform lists them, for the flow's
# threshold flavors, and the typical-only views of the two SRAM macros.
proc libraries {corner} {
  set code [corner_code $corner]
  set found {}
  foreach flavor [setting ASAP7_USE_VT] {
    foreach {group date extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend found [readable $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${code}_nldm_$date$extension]
    }
  }
  foreach macro [setting KIT_MACROS] {
    lappend found [readable $::platform/lib/NLDM/$macro.lib]
  }
  return $found
}

# standard cells that count: no fill, decap or tap
proc counted_cell {master} {
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Sets environment variables for a command and puts them back afterwards.
proc set_environment {environment} {
  set saved {}
  dict for {name value} $environment {
    if {[info exists ::env($name)]} {
      dict set saved $name [list 1 $::env($name)]
    } else {
      dict set saved $name [list 0 {}]
    }
    set ::env($name) $value
  }
  return $saved
}

proc restore_environment {saved} {
  dict for {name entry} $saved {
    lassign $entry existed value
    if {$existed} {
      set ::env($name) $value
    } else {
      unset ::env($name)
    }
  }
}

# Runs this script again inside openroad (or sta) with the given environment, and
# returns the lines that the session printed. A session that fails is an error.
proc session {tool environment {threads 1}} {
  set saved [set_environment [dict merge {CHECK_SESSION 1} $environment]]
  set status [catch {exec timeout $::time_limit $tool -exit -no_init -threads $threads $::check_script 2>@1} output]
  restore_environment $saved
  if {$status} {
    set tail [join [lrange [split $output \n] end-15 end] \n]
    error "the $tool session failed:\n$tail"
  }
  return [split $output \n]
}

# Runs several sessions, at most parallel at a time, and returns a dict from each
# label to its status and output.
proc sessions {jobs parallel} {
  set ::running {}
  set ::done {}
  set pending $jobs
  while {[llength $pending] || [dict size $::running]} {
    while {[llength $pending] && [dict size $::running] < $parallel} {
      set pending [lassign $pending job]
      lassign $job label tool environment
      set saved [set_environment [dict merge {CHECK_SESSION 1} $environment]]
      set channel [open [list | timeout $::time_limit $tool -exit -no_init -threads 1 $::check_script 2>@1] r]
      restore_environment $saved
      fconfigure $channel -blocking 0
      dict set ::running $channel [list $label {}]
      fileevent $channel readable [list collect $channel]
    }
    vwait ::finished
  }
  return $::done
}

proc collect {channel} {
  lassign [dict get $::running $channel] label text
  append text [read $channel]
  if {![eof $channel]} {
    dict set ::running $channel [list $label $text]
    return
  }
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  dict unset ::running $channel
  dict set ::done $label [list $status [split $text \n]]
  set ::finished 1
}

# KEY value lines that a session printed
proc session_values {lines key} {
  set found {}
  foreach line $lines {
    if {[string match "$key *" $line]} {
      lappend found [lrange $line 1 end]
    }
  }
  return $found
}

# Builds a bad input with a script of flow/checks/cases in an openroad session, and
# returns what the script printed.
proc build_case {script environment} {
  set saved [set_environment $environment]
  set status [catch {exec timeout $::time_limit openroad -exit -no_init -threads 2 $::root/flow/checks/cases/$script 2>@1} output]
  restore_environment $saved
  if {$status} {
    error "flow/checks/cases/$script failed:\n[join [lrange [split $output \n] end-10 end] \n]"
  }
  return $output
}

# Runs this check with options and returns its exit status and the lines it printed.
proc run_check {options} {
  set arguments {}
  dict for {name value} $options {
    lappend arguments --$name $value
  }
  set status [catch {exec [info nameofexecutable] $::check_script {*}$arguments 2>@1} output]
  return [list $status [split $output \n]]
}

# Runs this check on a bad input and requires it to fail with a FAIL line that matches
# pattern and that the run on the good input did not print, so that a miss which the
# design has anyway cannot stand in for the one wanted.
proc expect_failure {label pattern options good} {
  lassign [run_check $options] status lines
  set misses [lsearch -all -inline $lines {FAIL *}]
  puts "self-test, $label:"
  foreach line [lrange $misses 0 4] {
    puts "  $line"
  }
  set wanted {}
  foreach line [lsearch -all -inline -regexp $misses $pattern] {
    if {$line ni $good} {
      lappend wanted $line
    }
  }
  result [expr {$status && [llength $wanted]}] "$label is refused"
}

# text as a regular expression that matches it alone
proc literal {text} {
  regsub -all {[][$^.*+?(){}|\\]} $text {\\&}
}

# The run on the good input, which the bad cases are compared with.
proc good_run {options} {
  lassign [run_check $options] status lines
  puts "self-test, the good input:"
  foreach line [lsearch -all -inline -regexp $lines {^(ok|FAIL) }] {
    puts "  $line"
  }
  return $lines
}
