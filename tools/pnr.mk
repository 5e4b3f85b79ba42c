PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -exit
