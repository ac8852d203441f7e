# REFERENCE MODEL AND MURPHI MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MURPHI_MODELS := counter_protocol counter_pipeline

.PHONY: model model-test model-counterexamples model-always

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that runs past the time limit fails, because the model must then be cut down.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-always
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/$*.bin > $@.run 2>&1; status=$$?; \
	grep -v '^[[:space:]]*thread\|liveness constraints proved' $@.run | tail -n 6; \
	echo "$*: exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then exit 1; fi; \
	mv $@.run $@

# Each variant breaks one decision of the specification and must give its counterexample.
MODEL_VARIANTS := \
	counter_protocol:PEER_RESET:true:false:stale.response.taken \
	counter_protocol:SAME_KEY_COMMIT:false:true:commit.ends.on.a.key.that.lost.a.counter \
	counter_pipeline:PEER_RESET:true:false:response.with.no.request.waiting

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@for variant in $(MODEL_VARIANTS); do \
	  set -- $$(echo "$$variant" | tr : ' '); name=$$1; constant=$$2; good=$$3; bad=$$4; expect=$$5; \
	  base=$(MODEL_BUILD)/$$name-$$constant; \
	  sed "s/^\(  $$constant: \)$$good;/\1$$bad;/" model/murphi/$$name.m > $$base.m; \
	  grep -q "^  $$constant: $$bad;" $$base.m || { echo "$$base: constant not found"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --output $$base.c $$base.m > /dev/null || exit 1; \
	  gcc -O2 -mcx16 -o $$base.bin $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIME_LIMIT) ./$$base.bin > $$base.log 2>&1; then \
	    echo "$$name with $$constant $$bad: no counterexample"; exit 1; fi; \
	  grep -q "$$expect" $$base.log || { echo "$$name with $$constant $$bad: other failure"; exit 1; }; \
	  echo "$$name with $$constant $$bad: counterexample as expected ($$base.log)"; \
	done
