# Simulator commands for the testbench targets

SIM_RUN     := poppy sim --threads 4 --build-threads 4
SIM_INCLUDE := -I
SIM_TOP     := -top
