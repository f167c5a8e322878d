# Flat timing of the linked design (make check-flat-timing) runs in laypnr's
# timer: it reads the top and eight sectors with their parasitics in under a
# minute, where sta took over 20 minutes and crashed (runs/project_checks.rst)
CHECKS_FLAT_TIMER = TMPDIR=/tmp $(LAYOUT_PNR) -no_init -threads $(CHECKS_THREADS) -exit
