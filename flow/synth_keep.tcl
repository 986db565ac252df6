# clock cells and macros
# the group muxes of groups 1 to 3 drive nothing until the scan script moves
# registers onto them, so every clock cell is kept through synthesis
setattr -set keep 1 t:ICGx1_ASAP7_75t_L t:AO22x2_ASAP7_75t_L t:INVx1_ASAP7_75t_L
setattr -set keep 1 t:fakeram_256x128 t:fakeram_256x64
