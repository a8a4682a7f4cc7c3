MODEL_DIR := model/murphi
MODEL_OUT := build/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_OUT) MODEL_THREADS=4 $(MODEL_DIR)/check.sh
PROTOCOL_MODEL := $(MODEL_DIR)/protocol.m
PIPELINE_MODEL := $(MODEL_DIR)/pipeline.m

.PHONY: model
model: ## run the Murphi models of the fill, replay and result protocol (outside CI)
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_OUT)
	@set -o pipefail; { \
	status=0; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol pass CHECK_LIVENESS=false "MISS=job n+2" || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_live pass MAX_C=2 "MISS=job n+2" || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_limit2 pass JOBS=1 MAX_LIMIT=2 "MISS=next job" "MISS=final slot" "MISS=job n+2" || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_stuck pass JOBS=2 MAX_B=1 MAX_C=4 MAX_LIMIT=0 SLOTS=3 \
	  "MISS=two-block" "MISS=rerun" "MISS=last chunk flagged" "MISS=abandoned" "MISS=job n+2" || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_three_jobs pass JOBS=3 MAX_B=1 MAX_C=2 SLOTS=3 "MISS=two-block" || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_no_rule3_weight deadlock JOBS=1 MIN_B=2 MAX_C=3 KEEP_RULE3_WEIGHT=false || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_no_rule3_act deadlock JOBS=1 MAX_C=3 KEEP_RULE3_ACT=false || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_no_rule5 deadlock JOBS=4 MAX_B=1 MAX_C=1 KEEP_RULE5=false || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_no_rule5_two_chunks deadlock JOBS=3 MAX_B=1 MAX_C=2 SLOTS=3 KEEP_RULE5=false || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_no_rule5_three pass JOBS=3 MAX_B=1 MAX_C=1 SLOTS=2 KEEP_RULE5=false "MISS=two-block" || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_rerun_banks "every bank in use holds its own chunk" MUTANT=1 || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_final_early "slots of open block-chunks are owned" MUTANT=2 || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_keep_old "every slot is free once the last result has left" JOBS=1 MAX_B=1 MUTANT=3 || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_keep_old_hang deadlock MUTANT=3 CHECK_LEAK=false || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_stale_preload "wrong result with clean status" MUTANT=4 || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_weight_early "every bank in use holds its own chunk" MUTANT=5 || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_slot_early "slots of open block-chunks are owned" MUTANT=6 || status=1; \
	$(MODEL_CHECK) $(PROTOCOL_MODEL) protocol_mutant_no_free_slot "every slot in use holds its own block-chunk" MUTANT=7 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline pass DEADLOCK=stuttering CHECK_LIVENESS=false || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_live pass DEADLOCK=stuttering MIN_LIMIT=1 "MISS=limit 0" || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_live_limit0 pass DEADLOCK=stuttering MAX_LIMIT=0 \
	  "MISS=rerun" "MISS=last chunk flagged" "MISS=abandoned" || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_stuck pass DEADLOCK=stuttering MAX_B=1 MAX_C=4 MAX_LIMIT=0 SLOTS=3 \
	  "MISS=rerun" "MISS=last chunk flagged" "MISS=abandoned" || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_rerun_banks "hold their own chunks" DEADLOCK=stuttering MUTANT=1 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_stale_bypass "wrong result with clean status" DEADLOCK=stuttering MUTANT=2 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_early_decision "wrong result with clean status" DEADLOCK=stuttering MUTANT=3 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_keep_old "every slot is free once the last result has left" DEADLOCK=stuttering \
	  CHECK_LIVENESS=false MAX_B=1 MAX_LIMIT=0 MUTANT=4 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_keep_old_hang deadlock DEADLOCK=stuttering CHECK_LIVENESS=false CHECK_LEAK=false \
	  MAX_B=1 MAX_LIMIT=0 MUTANT=4 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_no_free_slot "every slot in use holds its own block-chunk" DEADLOCK=stuttering MUTANT=5 || status=1; \
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_mutant_slot_early "slots of open block-chunks are owned" DEADLOCK=stuttering MUTANT=6 || status=1; \
	exit $$status; \
	} 2>&1 | tee $(MODEL_OUT)/summary.txt
