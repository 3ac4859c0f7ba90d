# Murphi models

BUILD ?= ../../build/model
CHECK = BUILD=$(BUILD) ./check.sh
LOSS = FRAMES=1 FAULTS=3 EVENTS=0 RESETS=0
LOSS_TWO = FRAMES=2 FAULTS=1 EVENTS=0 RESETS=0
FAILOVER = FRAMES=3 FAULTS=0 EVENTS=1 RESETS=0
FAILOVER_FAULT = FRAMES=1 FAULTS=1 EVENTS=1 RESETS=0
RESYNC = FRAMES=2 FAULTS=0 EVENTS=1 RESETS=1
WRAP = FRAMES=5 FAULTS=0 EVENTS=1 RESETS=0

.PHONY: model messages pipeline findings

model: messages pipeline

# Check the message model in five configurations. The resync
# configuration still ends in the open counterexample of a repeated R.
messages:
	$(CHECK) msgs_loss llr_msgs.m pass $(LOSS)
	$(CHECK) msgs_loss_two llr_msgs.m pass $(LOSS_TWO)
	$(CHECK) msgs_failover llr_msgs.m pass $(FAILOVER)
	$(CHECK) msgs_failover_fault llr_msgs.m pass $(FAILOVER_FAULT)
	$(CHECK) msgs_resync llr_msgs.m "resync phase entered with no core reset" $(RESYNC)

pipeline:
	$(CHECK) release_pipe release_pipe.m pass

# Restore each rule as first written and expect its counterexample
findings:
	$(CHECK) find_replay_hold llr_msgs.m "frame freed before the far end stored it" $(LOSS) FIX_REPLAY_HOLD=false
	$(CHECK) find_mark_accept llr_msgs.m "replay timer expired with no fault" $(LOSS) FIX_MARK_ACCEPT=false
	$(CHECK) find_dup_half llr_msgs.m "released out of order" $(WRAP) FIX_DUP_HALF=false
	$(CHECK) find_sync_seen llr_msgs.m "SYNC left over" $(RESYNC) FIX_SYNC_SEEN=false
	$(CHECK) find_hold_counters release_pipe.m "bank given a frame while it still sends another" FIX_HOLD_COUNTERS=false
	$(CHECK) find_one_copy release_pipe.m "frame granted twice" FIX_ONE_COPY=false
