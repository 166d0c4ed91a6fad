# four-state reset check in Poppy, included by the Makefile at the root
.PHONY: sim4
sim4:
	tools/sim4.sh
