# SIGN-OFF
# SIGNOFF_RECORD=1 lets both sign-off runs write runs/signoff.csv.
.PHONY: signoff

signoff:
	bash scripts/signoff.sh
