# 900 MHz grade
set grade_period 1111
source [file join [file dirname [info script]] mlse_tile.sdc]
