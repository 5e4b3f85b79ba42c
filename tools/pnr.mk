PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -exit

# From the clock tree on, timing repair may spend up to 15% of area for 1% of
# the period. At the default of 1.2 the repair after routing stopped at -186 ps
# on the enables of the camera trackers' clock gates (RSZ-9933: further steps
# gained less than they cost), with 27,454 um2 of the rows still free.
PNR_REPAIR_RUN = PNR_AREA_PER_PERIOD=15 $(PNR_TOOL) -exit
