# Project checks that sign-off does not make

.PHONY: check-reset-xcheck check-reset-xcheck-bad

# Four-state reset check on the RTL
check-reset-xcheck:
	scripts/reset_xcheck

# Must fail: the harness leaves the fabric domain without its power-up reset
check-reset-xcheck-bad:
	scripts/reset_xcheck -DSKIP_FABRIC_RESET
