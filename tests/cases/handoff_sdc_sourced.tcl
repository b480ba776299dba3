lassign $argv source_dir old_sdc bad_dir

set file [open $old_sdc]
set text [read $file]
close $file
if {![regexp -line {^source /opt/signoff/sdc\.tcl$} $text]} {
  puts stderr "$old_sdc does not source /opt/signoff/sdc.tcl"
  exit 1
}

# The manifest is copied last, since make takes it as the folder's target.
file delete -force $bad_dir
file mkdir $bad_dir
foreach path [glob -directory $source_dir *] {
  if {[file tail $path] ne "manifest.txt"} {
    file copy $path $bad_dir
  }
}

# The functional SDC is the plain copy of the project's, as handed off before.
set file [open $bad_dir/diuca_ntb_func.sdc w]
puts -nonewline $file $text
close $file
file copy $source_dir/manifest.txt $bad_dir
