# simulator: four states unless told otherwise, with the kit's cell models as a library
SIM := poppy
SIM_THREADS := 4
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 -v $(3) $(4)
