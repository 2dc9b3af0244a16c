# Rows around macros

# A fill cell's n-well reaches 0.4 um past its row, and an SRAM's reaches
# 0.2 um past its outline, and NW.b1 asks for 1.8 um between the two. Rows
# that ended 2.2 um below an SRAM left 1.6 um, so rows stop 4 um short of a
# macro above or below, and 2 um short beside it.
cut_rows -halo_width_x 2 -halo_width_y 4
