BUILD ?= $(abspath $(CURDIR)/../build/murphi)
export BUILD

MODEL_THREADS ?= 2
export MODEL_THREADS

RUN := sh $(CURDIR)/run_model.sh

PIPELINE_STAGING := HEAP_FAULTS=false STAGING_FAULTS=true HEAP_SPARE=1 WINDOW=4
PIPELINE_BUCKETS := HEAP_FAULTS=false BUCKETS=2 SEGMENTS=1 HEAP_SPARE=1
PIPELINE_MIRROR := HEAP_FAULTS=false STAGING_FAULTS=true BUCKETS=2 SEGMENTS=1 HEAP_SPARE=1 WINDOW=4
PIPELINE_ALIAS := $(PIPELINE_MIRROR) MIRROR_WORDS=3

.PHONY: all check mutants clean

all: check

check:
	$(RUN) pass messages messages.m
	$(RUN) pass messages_two_buckets messages.m BUCKETS=2
	$(RUN) pass commit_pipeline commit_pipeline.m
	$(RUN) pass commit_pipeline_staging commit_pipeline.m $(PIPELINE_STAGING)
	$(RUN) pass commit_pipeline_two_buckets commit_pipeline.m $(PIPELINE_BUCKETS)
	$(RUN) pass commit_pipeline_mirror commit_pipeline.m $(PIPELINE_MIRROR)
	$(RUN) pass commit_pipeline_mirror_alias commit_pipeline.m $(PIPELINE_ALIAS)

mutants:
	$(RUN) fail messages_copy_drops_fault messages.m BUG_COPY_DROPS_FAULT=true
	$(RUN) fail messages_head_first messages.m BUG_HEAD_FIRST=true
	$(RUN) fail messages_no_head_bypass messages.m BUG_NO_HEAD_BYPASS=true
	$(RUN) fail messages_hit_no_walk messages.m BUG_HIT_NO_WALK=true
	$(RUN) fail messages_early_insert messages.m BUG_EARLY_INSERT=true
	$(RUN) fail commit_pipeline_bypass_at_return commit_pipeline.m BUG_BYPASS_AT_RETURN=true
	$(RUN) fail commit_pipeline_no_hold_back commit_pipeline.m BUG_NO_HOLD_BACK=true
	$(RUN) fail commit_pipeline_lane_no_hold_back commit_pipeline.m BUG_LANE_NO_HOLD_BACK=true
	$(RUN) fail commit_pipeline_copy_drops_fault commit_pipeline.m BUG_COPY_DROPS_FAULT=true
	$(RUN) fail commit_pipeline_head_first commit_pipeline.m BUG_HEAD_FIRST=true
	$(RUN) fail commit_pipeline_start_from_lane_head commit_pipeline.m BUG_START_FROM_LANE_HEAD=true
	$(RUN) fail commit_pipeline_copy_kept commit_pipeline.m $(PIPELINE_STAGING) BUG_COPY_KEPT=true
	$(RUN) fail commit_pipeline_copy_any_length commit_pipeline.m BUG_COPY_ANY_LENGTH=true
	$(RUN) fail commit_pipeline_no_settle commit_pipeline.m $(PIPELINE_BUCKETS) BUG_NO_SETTLE=true
	$(RUN) fail commit_pipeline_no_patch commit_pipeline.m BUG_NO_PATCH=true
	$(RUN) fail commit_pipeline_response_over_patch commit_pipeline.m BUG_RESPONSE_OVER_PATCH=true
	$(RUN) fail commit_pipeline_bypass_clear_wins commit_pipeline.m $(PIPELINE_BUCKETS) BUG_BYPASS_CLEAR_WINS=true
	$(RUN) fail commit_pipeline_mirror_no_floor commit_pipeline.m $(PIPELINE_ALIAS) BUG_MIRROR_NO_FLOOR=true
	$(RUN) fail commit_pipeline_mirror_floor_at_bump commit_pipeline.m $(PIPELINE_ALIAS) BUG_MIRROR_FLOOR_AT_BUMP=true

clean:
	rm -rf $(BUILD)
