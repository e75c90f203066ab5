# Constraints of the timing views

# Copy the mode's constraints without the port drivers into views_sdc
# The timing model would otherwise count the clock port's driver into every arc, and the user of the model adds
# its own.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set views_sdc $views_dir/$design.views.sdc
set copy [open $views_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} { puts $copy $line }
}
close $copy
