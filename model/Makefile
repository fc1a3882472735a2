BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

# CHECKS
# Each check copies a model, sets constants, and names the result it must give: pass, or the text of its error.
# A check that must fail runs on one thread, so that it finds the same shortest counterexample every time.

ring.model := message
ring.set := PART=1
ring.expect := pass

context.model := message
context.set := PART=2
context.expect := pass

ring-seen-old.model := message
ring-seen-old.set := PART=1 CLEAR_SEEN_ALONE=false
ring-seen-old.expect := published TRB stranded

ring-page-old.model := message
ring-page-old.set := PART=1 STOP_AT_PAGE=false
ring-page-old.expect := TRB fetch past the segment end

ring-epoch-old.model := message
ring-epoch-old.set := PART=1 DRAIN_OLD_EPOCH=false
ring-epoch-old.expect := TRB beat for a slot that is not waiting

context-read-old.model := message
context-read-old.set := PART=2 READ_WAITS_FOR_B=false
context-read-old.expect := context read returned an old context

context-write-old.model := message
context-write-old.set := PART=2 WRITE_WAITS_FOR_B=false
context-write-old.expect := context read returned an old context

interrupt-old.model := message
interrupt-old.set := PART=2 MSI_WAITS_FOR_B=false
interrupt-old.expect := interrupt message landed before an event

pipeline.model := pipeline
pipeline.set := LATENCY_LIMIT=10
pipeline.expect := pass

pipeline-nine.model := pipeline
pipeline-nine.set := LATENCY_LIMIT=9
pipeline-nine.expect := pass

pipeline-eight.model := pipeline
pipeline-eight.set := LATENCY_LIMIT=8
pipeline-eight.expect := hit latency over the limit

pipeline-priority-old.model := pipeline
pipeline-priority-old.set := DOORBELL_FIRST=false
pipeline-priority-old.expect := hit latency over the limit

pipeline-priority-old-twelve.model := pipeline
pipeline-priority-old-twelve.set := DOORBELL_FIRST=false LATENCY_LIMIT=11
pipeline-priority-old-twelve.expect := hit latency over the limit

pipeline-release-old.model := pipeline
pipeline-release-old.set := RELEASE_ON_HIT=false
pipeline-release-old.expect := TRB delivered out of ring order

CHECKS := ring context ring-seen-old ring-page-old ring-epoch-old context-read-old context-write-old interrupt-old \
          pipeline pipeline-nine pipeline-eight pipeline-priority-old pipeline-priority-old-twelve pipeline-release-old

VERDICTS := $(CHECKS:%=$(BUILD)/%.verdict)

# SUMMARY
all: $(VERDICTS)
	@cat $(VERDICTS) > $(BUILD)/summary.txt
	@echo
	@cat $(BUILD)/summary.txt
	@unexpected=$$(grep -c UNEXPECTED $(BUILD)/summary.txt); \
	if [ $$unexpected -ne 0 ]; then \
	  echo "model: $$unexpected of $(words $(CHECKS)) checks did not give the expected verdict"; exit 1; \
	fi; \
	echo "model: all $(words $(CHECKS)) checks gave the expected verdict"

# ONE CHECK
# A wrong verdict is recorded and reported with the rest. A check that cannot be built stops make.
$(BUILD)/%.verdict: FORCE
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	@test -n "$($*.model)" || { echo "$*: no such check"; exit 1; }
	@cp $($*.model).m $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : [A-Za-z0-9]*;/  $$name : $$value;/" $(BUILD)/$*.m; \
	  grep -q "^  $$name : $$value;" $(BUILD)/$*.m || { echo "$*: constant $$name not found"; exit 1; }; \
	done
	@echo "model: $*"
	@threads=$(THREADS); test "$($*.expect)" = pass || threads=1; \
	$(RUMUR) --quiet --deadlock-detection off --threads $$threads --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  result="stopped after $(TIME_LIMIT) s"; \
	elif [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  result=pass; \
	else \
	  result=$$(awk '/error trace for the error/ { getline; while ($$0 ~ /^[[:space:]]*$$/) getline; \
	                  sub(/^[[:space:]]+/, ""); print; exit } \
	                /liveness property .* violated/ { sub(/^[[:space:]]+/, ""); sub(/:$$/, ""); print; exit }' \
	            $(BUILD)/$*.log); \
	  test -n "$$result" || result="exit status $$status"; \
	fi; \
	if [ "$($*.expect)" = pass ]; then \
	  if [ "$$result" = pass ]; then verdict="passes as expected"; else verdict="UNEXPECTED"; fi; \
	else \
	  if [ "$$result" != pass ] && echo "$$result" | grep -qF '$($*.expect)'; then \
	    verdict="fails as expected"; else verdict="UNEXPECTED"; fi; \
	fi; \
	printf '%-30s %-20s %10s states %7s s  %s\n' "$*" "$$verdict" "$${states:-?}" "$$seconds" "$$result" \
	  > $@

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: all clean FORCE
