# SIGN-OFF
# SIGNOFF_RECORD=1 lets both sign-off runs write runs/signoff.csv; SIGNOFF_RELEASE=1 runs both with the
# release bars.
.PHONY: signoff

signoff:
	bash scripts/signoff.sh
