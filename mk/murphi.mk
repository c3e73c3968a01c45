MURPHI_DIR   := formal/murphi
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_CHECK := bash $(MURPHI_DIR)/check.sh

.PHONY: model murphi-tools

murphi-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur >/dev/null; }
	@command -v rumur >/dev/null || { echo "RESULT FAIL murphi:tools rumur not installed"; exit 1; }

# Each planted bug must make its model stop on the named property.
model: murphi-tools
	@fail=0; \
	$(MURPHI_CHECK) murphi:messages $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) pass || fail=1; \
	$(MURPHI_CHECK) murphi:cadence $(MURPHI_DIR)/handoff_cadence.m $(MURPHI_BUILD) pass || fail=1; \
	$(MURPHI_CHECK) murphi:group $(MURPHI_DIR)/handoff_group.m $(MURPHI_BUILD) pass || fail=1; \
	$(MURPHI_CHECK) murphi:messages:planted-readout $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) \
	  'invariant "no capture during readout" failed' '/^ *& no_readout()$$/d' || fail=1; \
	$(MURPHI_CHECK) murphi:messages:planted-offer $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) \
	  'liveness property "a frame can still be delivered" violated' \
	  '/^rule "mem sees core group reset"/,/^end;/{/^  offered := false;$$/d}' || fail=1; \
	$(MURPHI_CHECK) murphi:messages:planted-order $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) \
	  'frame out of commit order' \
	  '/^    \& (slot\[1 - s\].state != COMMITTED | older(slot\[s\].seq, slot\[1 - s\].seq))$$/d' || fail=1; \
	$(MURPHI_CHECK) murphi:messages:planted-reread-both $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) \
	  'frame out of commit order' '/^    clear_slot(finished);$$/d' || fail=1; \
	$(MURPHI_CHECK) murphi:cadence:planted-readout $(MURPHI_DIR)/handoff_cadence.m $(MURPHI_BUILD) \
	  'invariant "no capture during readout" failed' '/^ *& no_readout()$$/d' || fail=1; \
	$(MURPHI_CHECK) murphi:cadence:planted-vid-counter $(MURPHI_DIR)/handoff_cadence.m $(MURPHI_BUILD) \
	  'grant less than three frame starts' 's/^  vid_held := true;$$/  vid_held := true;\n  cadence := 3;/' || fail=1; \
	$(MURPHI_CHECK) murphi:cadence:planted-abort-restart $(MURPHI_DIR)/handoff_cadence.m $(MURPHI_BUILD) \
	  'eligible frame start without a grant' \
	  '/^rule "source fault"/,/^end;/s/^  free_writing();$$/  free_writing();\n  cadence := 0;/' || fail=1; \
	$(MURPHI_CHECK) murphi:group:planted-peer-up $(MURPHI_DIR)/handoff_group.m $(MURPHI_BUILD) \
	  'transfer into an end in reset' \
	  '/^procedure group_down/,/^end;/s/side\[e\].peer_up := false;/side[e].peer_up := true;/' || fail=1; \
	$(MURPHI_CHECK) murphi:group:planted-no-abort $(MURPHI_DIR)/handoff_group.m $(MURPHI_BUILD) \
	  'open end holds no frame from before a reset' 's/ \& !side\[e\].busy$$//' || fail=1; \
	$(MURPHI_CHECK) murphi:group:planted-ends-apart $(MURPHI_DIR)/handoff_group.m $(MURPHI_BUILD) \
	  'message from before a reset' \
	  '/^procedure group_down/,/^end;/{s/^    transfer\[e\].stage := EMPTY;$$/    if transfer[e].stage = AT_SOURCE then transfer[e].stage := EMPTY; endif;/;/undefine transfer\[e\].epoch;/d}' || fail=1; \
	exit $$fail

# Messages model with the RTL's four tags, and with a capture FIFO of 3 entries, outside CI
.PHONY: model-deep
model-deep: murphi-tools
	@fail=0; \
	MURPHI_TIME_LIMIT=3600 $(MURPHI_CHECK) murphi:messages:tags4 $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) \
	  pass 's/^  TAGS: 2; /  TAGS: 4; /' || fail=1; \
	MURPHI_TIME_LIMIT=3600 $(MURPHI_CHECK) murphi:messages:fifo3 $(MURPHI_DIR)/handoff_messages.m $(MURPHI_BUILD) \
	  pass 's/^  CAP_DEPTH: 2; /  CAP_DEPTH: 3; /' || fail=1; \
	exit $$fail
