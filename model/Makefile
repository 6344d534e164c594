# Protocol models

BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
export BUILD THREADS TIME_LIMIT

CHECK := ./check_model.sh

# One thread makes the search order, and so the trace, the same in every run.
CHECK_ONE := THREADS=1 ./check_model.sh
CHANNELS := l1_channels.m
PIPELINE := lsu_pipeline.m
LINE_TRAFFIC := LINES=3 DESCRIPTOR_MISSES=false
DESCRIPTOR_TRAFFIC := DESCRIPTOR_MISSES=true MERGE_TRAFFIC=false

checks := channels-lines channels-descriptors pipeline-merge pipeline-descriptors

# Each of these restores a rule that the checks found faulty, or breaks the block on purpose, and
# must fail with the error named in its recipe.
failing := \
  channels-leaving-line-hit \
  channels-waiting-load \
  channels-early-fill \
  channels-sector-before-request \
  pipeline-leaving-line-hit \
  pipeline-same-cycle-merge \
  pipeline-waiting-load \
  pipeline-replay-meets-fill \
  pipeline-replay-meets-beat \
  pipeline-no-unwritten-rule

all: $(checks) $(failing)
	@echo "model: all $(words $(checks)) checks pass and all $(words $(failing)) failing variants fail"

.PHONY: all clean $(checks) $(failing)

# rules as the models hold them

channels-lines:
	$(CHECK) $@ $(CHANNELS) stuck pass $(LINE_TRAFFIC)

channels-descriptors:
	$(CHECK) $@ $(CHANNELS) stuck pass

pipeline-merge:
	$(CHECK) $@ $(PIPELINE) stuttering pass

pipeline-descriptors:
	$(CHECK) $@ $(PIPELINE) stuttering pass $(DESCRIPTOR_TRAFFIC)

# faulty rules restored

channels-leaving-line-hit:
	$(CHECK_ONE) $@ $(CHANNELS) stuck "write-back is still open" $(LINE_TRAFFIC) LEAVING_LINE_WAITS=false

channels-waiting-load:
	$(CHECK_ONE) $@ $(CHANNELS) stuck deadlock $(LINE_TRAFFIC) CAUSE_FIVE=1

channels-early-fill:
	$(CHECK_ONE) $@ $(CHANNELS) stuck "second miss request" MISS_READY_HELD=false

pipeline-leaving-line-hit:
	$(CHECK_ONE) $@ $(PIPELINE) stuttering "merged into a line that has just left" LEAVING_LINE_WAITS=false

pipeline-same-cycle-merge:
	$(CHECK_ONE) $@ $(PIPELINE) stuttering "sector lacks the bytes" SAME_CYCLE_MERGE_HOLDS=false

pipeline-waiting-load:
	$(CHECK_ONE) $@ $(PIPELINE) stuttering deadlock CAUSE_FIVE=1

pipeline-replay-meets-fill:
	$(CHECK_ONE) $@ $(PIPELINE) stuttering "meets a fill" $(DESCRIPTOR_TRAFFIC) REPLAY_AVOIDS_FILL=false

pipeline-replay-meets-beat:
	$(CHECK_ONE) $@ $(PIPELINE) stuttering "new beat and a replay" $(DESCRIPTOR_TRAFFIC) READY_LOW_UNTIL_REPLAYED=false

# deliberately broken block

channels-sector-before-request:
	$(CHECK_ONE) $@ $(CHANNELS) stuck "leaving line is open at the L1" $(LINE_TRAFFIC) LEAVES_AFTER_ACCEPT=false

pipeline-no-unwritten-rule:
	$(CHECK_ONE) $@ $(PIPELINE) stuttering "leaves with no written sector" UNWRITTEN_RULE=false

clean:
	rm -rf $(BUILD)
