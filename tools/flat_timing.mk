# Flat timing of the linked design (make check-flat-timing) runs in laypnr's
# timer: it reads the top and eight sectors with their parasitics in under a
# minute, where sta took over 20 minutes and crashed (runs/project_checks.rst)
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which sign-off's timer does not.
# The sector's adders then read 4 to 7 ps slower at each full adder and
# majority gate, and a resolver path that signs off at +127.9 ps read -1.9 ps
# in the sector alone. The session times them one by one, as sign-off does.
CHECKS_FLAT_TIMER = TMPDIR=/tmp CHECK_TIMER_SETTINGS='set_joint_inputs 0' \
  $(LAYOUT_PNR) -no_init -threads $(CHECKS_THREADS) -exit
