# Inputs of the reports

# Stop a report that cannot run
# A report that has already found a miss ends as failed, else as not run.
proc stop {message} {
  puts "CANNOT RUN: $message"
  exit [expr {[info exists ::misses] && $::misses ? 1 : 2}]
}

# Take an input file that the environment names
proc input_file {variable description {missing ""}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$description: $variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    stop "[expr {$missing eq "" ? "$description missing" : $missing}]: $path"
  }
  puts [format "  %-14s %s (%s)" $description $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
  return $path
}

# Take a setting that the environment names
proc input_setting {variable allowed} {
  if {![info exists ::env($variable)] || $::env($variable) ni $allowed} {
    stop "$variable must be one of: $allowed"
  }
  return $::env($variable)
}

# Name the output folder and the commit
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
file mkdir $report_dir
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} { append commit " with local changes" }
