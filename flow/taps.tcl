# Rows stop 1.08 um (four rows, twenty sites) short of every macro, which keeps the memories' pin
# edges clear for access on M4 and M2.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# SPARE SITES
source [file join [file dirname [info script]] scripts spare_sites.tcl]
