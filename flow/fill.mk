# filler and decap cells of every threshold voltage that the layout holds.
# the platform lists those of ASAP7_USE_VT (L and SL) only, and the filler
# placer wants a filler of each implant that it meets: r25's filler step
# stopped on DPL-0050 ("No fillers found for RVTN"), because the floorplan
# stage's timing repair, which runs in the flow's floorplan script without
# the dont_use list, had left 5 R cells (NOR2x1p5_ASAP7_75t_R), and the
# route stage's repairs had added R buffers. the list is given to the
# filler step and to the ECO stage's filler pass on their own command lines.
FILL_CELL_BASES = FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
                  DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_
FILL_CELLS_ALL = $(foreach flavor,L SL R,$(addsuffix $(flavor),$(FILL_CELL_BASES)))
