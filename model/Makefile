# ============================================================================
# Makefile : model checks of the vote protocol and pipeline
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 8
RUMUR   ?= rumur
CC      ?= cc
LIMIT   ?= 300

CHECKS := vru_protocol vru_protocol_hold_io vru_protocol_lag vru_protocol_lag_long \
          vru_protocol_lead vru_protocol_idle vru_protocol_abort vru_protocol_four \
          vru_pipeline

all: $(CHECKS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(BUILD)/vru_protocol.m: vru_protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/vru_pipeline.m: vru_pipeline.m | $(BUILD)
	cp $< $@

# The stricter device-write check needs the held I/O store of the respin.
$(BUILD)/vru_protocol_hold_io.m: vru_protocol.m | $(BUILD)
	sed -e 's/^\(  HOLD_IO *:\) false;/\1 true;/' \
	    -e 's/^\(  STRICT_IO *:\) false;/\1 true;/' $< > $@
	grep -q '^  HOLD_IO *: true;' $@
	grep -q '^  STRICT_IO *: true;' $@

# Cores that idle while others retire, with the count compare of respin (c).
# The lag checks keep one fault, no register upsets and ready high to stay
# within the time limit.
LAG_SED := -e 's/^\(  LAG *:\) false;/\1 true;/' \
           -e 's/^\(  FAULTS *:\) 2;/\1 1;/' \
           -e 's/^\(  UPSETS *:\) true;/\1 false;/' \
           -e 's/^\(  READY_LOW *:\) true;/\1 false;/'

# Four idle cycles let core b lead core a by one record when core a has no
# entry since the checkpoint. Idle cycles right after a recovery let two
# cores miss the interval after a resync, which a second strike ends.
$(BUILD)/vru_protocol_lag.m: vru_protocol.m | $(BUILD)
	sed $(LAG_SED) -e 's/^\(  IDLES *:\) 3;/\1 4;/' \
	    -e 's/^\(  RESTART_WINDOW *:\) false;/\1 true;/' $< > $@
	grep -q '^  LAG *: true;' $@
	grep -q '^  READY_LOW *: false;' $@
	grep -q '^  IDLES *: 4;' $@
	grep -q '^  RESTART_WINDOW *: true;' $@

# A majority core with records in its open interval at the decision needs
# intervals of 3, and a program whose jump follows a store in one.
$(BUILD)/vru_protocol_lag_long.m: vru_protocol.m | $(BUILD)
	sed $(LAG_SED) \
	    -e 's/^\(  LENGTH *:\) 2;/\1 3;/' \
	    -e 's/^\(  DEPTH *:\) 4;/\1 6;/' \
	    -e 's/^\(  INSTANCES *:\) 18;/\1 27;/' \
	    -e 's/^\(  MINORITY_BOUND *:\) 12;/\1 16;/' \
	    -e 's/^\(  ROLLBACK_BOUND *:\) 8;/\1 10;/' \
	    -e 's/^\(  IDLES *:\) 3;/\1 1;/' \
	    -e 's/^\(  SPREAD *:\) 2;/\1 1;/' \
	    -e 's/^\(  IDLE_PENDING *:\) false;/\1 true;/' \
	    -e 's/^\(  STORE_BEFORE_JUMP *:\) false;/\1 true;/' $< > $@
	grep -q '^  LENGTH *: 3;' $@
	grep -q '^  STORE_BEFORE_JUMP *: true;' $@

# A majority core that leads core a by one record around a jump, with a
# store after the jump. Intervals of 3 over a loop of 8 records put the jump
# at each place of an interval, so R is kept, dropped in O and dropped as
# the last entry of C.
$(BUILD)/vru_protocol_lead.m: vru_protocol.m | $(BUILD)
	sed $(LAG_SED) \
	    -e 's/^\(  LENGTH *:\) 2;/\1 3;/' \
	    -e 's/^\(  DEPTH *:\) 4;/\1 6;/' \
	    -e 's/^\(  INSTANCES *:\) 18;/\1 27;/' \
	    -e 's/^\(  MINORITY_BOUND *:\) 12;/\1 16;/' \
	    -e 's/^\(  ROLLBACK_BOUND *:\) 8;/\1 10;/' \
	    -e 's/^\(  IDLES *:\) 3;/\1 1;/' \
	    -e 's/^\(  SPREAD *:\) 2;/\1 1;/' \
	    -e 's/^\(  IDLE_PENDING *:\) false;/\1 true;/' \
	    -e 's/^\(  PROGRAM *:\) 9;/\1 8;/' \
	    -e 's/^\(  STORE_AFTER_JUMP *:\) false;/\1 true;/' $< > $@
	grep -q '^  PROGRAM *: 8;' $@
	grep -q '^  STORE_AFTER_JUMP *: true;' $@

# Two cores idle through an interval that the third retires alone, and an
# abort that turns the resync into a full rollback of that interval.
$(BUILD)/vru_protocol_idle.m: vru_protocol.m | $(BUILD)
	sed -e 's/^\(  LAG *:\) false;/\1 true;/' \
	    -e 's/^\(  FAULTS *:\) 2;/\1 0;/' \
	    -e 's/^\(  UPSETS *:\) true;/\1 false;/' \
	    -e 's/^\(  SOLO_IDLE *:\) false;/\1 true;/' \
	    -e 's/^\(  LAG_OUTLIVES_VOTE *:\) true;/\1 false;/' $< > $@
	grep -q '^  SOLO_IDLE *: true;' $@
	grep -q '^  READY_LOW *: true;' $@

# A fourth idle cycle lets core b lead core a by one record at a resync
# that executes the last agreed record again, and ready low aborts it. The
# three ports take the same ready in a cycle to stay within the time limit.
$(BUILD)/vru_protocol_abort.m: $(BUILD)/vru_protocol_idle.m
	sed -e 's/^\(  IDLES *:\) 3;/\1 4;/' \
	    -e 's/^\(  READY_MIXED *:\) true;/\1 false;/' $< > $@
	grep -q '^  IDLES *: 4;' $@
	grep -q '^  READY_MIXED *: false;' $@

# A majority core that misses the four cycles of an I/O close, ahead of or
# behind core a. Intervals of 6 hold the I/O store and three more records
# while the vote is pending.
$(BUILD)/vru_protocol_four.m: vru_protocol.m | $(BUILD)
	sed $(LAG_SED) \
	    -e 's/^\(  PROGRAM *:\) 9;/\1 4;/' \
	    -e 's/^\(  LENGTH *:\) 2;/\1 6;/' \
	    -e 's/^\(  DEPTH *:\) 4;/\1 10;/' \
	    -e 's/^\(  INSTANCES *:\) 18;/\1 32;/' \
	    -e 's/^\(  MINORITY_BOUND *:\) 12;/\1 24;/' \
	    -e 's/^\(  ROLLBACK_BOUND *:\) 8;/\1 14;/' \
	    -e 's/^\(  IDLES *:\) 3;/\1 4;/' \
	    -e 's/^\(  SPREAD *:\) 2;/\1 4;/' \
	    -e 's/^\(  IDLE_PENDING *:\) false;/\1 true;/' \
	    -e 's/^\(  IDLE_CLOSE *:\) false;/\1 true;/' \
	    -e 's/^\(  ONE_IDLE *:\) false;/\1 true;/' \
	    -e 's/^\(  VOTE_CYCLES *:\) 0;/\1 3;/' \
	    -e 's/^\(  SHORT_LOOP *:\) false;/\1 true;/' $< > $@
	grep -q '^  SHORT_LOOP *: true;' $@
	grep -q '^  VOTE_CYCLES *: 3;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --value-type int16_t \
	    --deadlock-detection stuck --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.exe
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'
	touch $@

# ----------------------------------------------------------------------------
# Broken copies, each of which must fail with its own message
# ----------------------------------------------------------------------------
# Each copy undoes one rule, and the sed line is checked to have changed the
# model, so that a copy cannot pass unchanged.
BROKEN_PROTOCOL := close_stall drop_at_decision io_start_pc minority_bound \
                   strict_io keep_stores keep_registers jump_link register_vote \
                   upset_copied lag_empty_open lag_idle_log lag_open_records \
                   lead_checkpoint lead_open idle_start_pc two_bit_compare \
                   no_entry_reset_pc no_entry_jump no_entry_reset_request \
                   idle_rotation abort_rotation open_rotation idle_jump_rotation \
                   abort_start_pc abort_lead abort_strike
BROKEN_PIPELINE := compare_early pipeline_close_stall recovery_late restart_window

close_stall_from          := vru_protocol.m
close_stall_sed           := s/^\(  CLOSE_STALL *:\) true;/\1 false;/
close_stall_expect        := close during a pending vote
drop_at_decision_from     := vru_protocol.m
drop_at_decision_sed      := s/^\(  DROP_AT_END *:\) true;/\1 false;/
drop_at_decision_expect   := agreed copy held by two cores
io_start_pc_from          := vru_protocol.m
io_start_pc_sed           := s/^\(            start_open\[k\] :=\) next_pc(p);/\1 p;/
io_start_pc_expect        := device write repeated
minority_bound_from       := vru_protocol.m
minority_bound_sed        := s/^\(  MINORITY_BOUND *:\) 12;/\1 8;/
minority_bound_expect     := recovery ran out of its bound with ready high
strict_io_from            := vru_protocol.m
strict_io_sed             := s/^\(  STRICT_IO *:\) false;/\1 true;/
strict_io_expect          := device write repeated
keep_stores_from          := vru_protocol.m
keep_stores_sed           := s/^\(  KEEP_RULE *:\) 1;/\1 0;/
keep_stores_expect        := device load repeated
keep_registers_from       := vru_protocol.m
keep_registers_sed        := s/^\(  KEEP_RULE *:\) 1;/\1 2;/
keep_registers_expect     := resync keeps a jump and restarts past it
jump_link_from            := vru_protocol.m
jump_link_sed             := s/^\(  JUMP_FAULTS *:\) false;/\1 true;/
jump_link_expect          := resync keeps a jump and restarts past it
register_vote_from        := vru_protocol.m
register_vote_sed         := s/^\(  VOTE_REGISTERS *:\) true;/\1 false;/
register_vote_expect      := core differs from the agreed copy after a rollback
upset_copied_from         := vru_protocol.m
upset_copied_sed          := s/^    & (fault_core = CORES | victim != (fault_core + 1) % CORES)$$/    \& true/
upset_copied_expect       := core lost the checkpoint in a resync\|agreed copy held by two cores
# The base rule of the resync drops R on both majority cores whatever their
# counts, and has no rule for a leading core, which then ends in a reset
# request. Each copy limits the lags to reach one case of it.
BASE_RULE                 := s/^\(  COUNT_COMPARE *:\) true;/\1 false;/;s/^\(  LEADS *:\) true;/\1 false;/
lag_empty_open_from       := vru_protocol_lag.m
lag_empty_open_sed        := $(BASE_RULE);s/^\(  IDLES *:\) 4;/\1 1;/
lag_empty_open_expect     := open interval count wraps at a resync
lag_idle_log_from         := vru_protocol_lag.m
lag_idle_log_sed          := $(BASE_RULE);s/^\(  SOLO_IDLE *:\) false;/\1 true;/;s/^\(  LAG_OUTLIVES_VOTE *:\) true;/\1 false;/;s/^\(  FAULTS *:\) 1;/\1 0;/;s/^\(  IDLES *:\) 4;/\1 3;/
lag_idle_log_expect       := resync drops a record from an empty log
lag_open_records_from     := vru_protocol_lag_long.m
lag_open_records_sed      := $(BASE_RULE)
lag_open_records_expect   := core lost the checkpoint in a resync
# The release 1.1 rules of the three cases that release 2.0 fixes.
lead_checkpoint_from      := vru_protocol_lead.m
lead_checkpoint_sed       := s/^\(  LEAD_RULE *:\) 2;/\1 0;/
lead_checkpoint_expect    := checkpoint moved past a record that no vote covered
# The first 2.0 rule for a leading core b, which keeps R and its later records
# open and executes them again.
lead_open_from            := vru_protocol_lead.m
lead_open_sed             := s/^\(  LEAD_RULE *:\) 2;/\1 1;/
lead_open_expect          := majority core differs from core a after a resync
# The release 1.1 rule has none of the idle and open rules of the full
# rollback.
OLD_ROLLBACK              := s/^\(  TWO_IDLE_RESTART *:\) true;/\1 false;/;s/^\(  IDLE_SUCCESSOR *:\) true;/\1 false;/;s/^\(  OPEN_START_PC *:\) true;/\1 false;/;s/^\(  IDLE_OPEN_VOTE *:\) true;/\1 false;/
idle_start_pc_from        := vru_protocol_idle.m
idle_start_pc_sed         := $(OLD_ROLLBACK);s/^\(  IDLE_START_PC *:\) true;/\1 false;/
idle_start_pc_expect      := rollback restarts away from the checkpoint
two_bit_compare_from      := vru_protocol_four.m
two_bit_compare_sed       := s/^\(  TWO_BIT_COMPARE *:\) false;/\1 true;/
two_bit_compare_expect    := open interval count wraps at a resync\|checkpoint moved past a record that no vote covered
# The release 2.0 rule for a core a with no entry since the checkpoint, which
# restarts at a's newest PC + 4 and drops nothing, after reset as well, the
# same with the reset PC as restart point, and the rule before the reset PC
# was known, with the reset request for a core a with no record since reset.
# The first two leave out the restart window, because their second strikes
# with two idle cores read newest records that no restart point replaced.
no_entry_reset_pc_from    := vru_protocol_lag.m
no_entry_reset_pc_sed     := s/^\(  NO_ENTRY_RULE *:\) 3;/\1 0;/;s/^\(  RESTART_WINDOW *:\) true;/\1 false;/
no_entry_reset_pc_expect  := resync restarts away from the agreed successor
no_entry_jump_from        := vru_protocol_lag.m
no_entry_jump_sed         := s/^\(  NO_ENTRY_RULE *:\) 3;/\1 1;/;s/^\(  RESTART_WINDOW *:\) true;/\1 false;/
no_entry_jump_expect      := resync restarts past a jump\|resync restarts away from the agreed successor
no_entry_reset_request_from   := vru_protocol_lag.m
no_entry_reset_request_sed    := s/^\(  NO_ENTRY_RULE *:\) 3;/\1 2;/
no_entry_reset_request_expect := reset request before a third strike
# The start PC vote of the full rollback with two idle cores, whose rotation
# takes both their votes from the core that ran C alone: on a second strike
# (lag check, ready high) and after the abort of a resync that kept R.
idle_rotation_from        := vru_protocol_lag.m
idle_rotation_sed         := $(OLD_ROLLBACK)
idle_rotation_expect      := rollback restart PC given by the minority alone
abort_rotation_from       := vru_protocol_idle.m
abort_rotation_sed        := $(OLD_ROLLBACK)
abort_rotation_expect     := rollback restart PC given by the minority alone
# The same rotation for a core with records in O but none in C, on a second
# strike whose agreeing cores retired C's first record after the close.
open_rotation_from        := vru_protocol_lag.m
open_rotation_sed         := s/^\(  OPEN_START_PC *:\) true;/\1 false;/
open_rotation_expect      := rollback restart PC given by the minority alone
# The rotation for a single idle core whose newest record is not sequential,
# which takes the vote of the core that ran C alone while the other holds
# records in O only, after an aborted resync.
idle_jump_rotation_from   := vru_protocol_abort.m
idle_jump_rotation_sed    := s/^\(  IDLE_OPEN_VOTE *:\) true;/\1 false;/
idle_jump_rotation_expect := rollback restart PC given by the minority alone
# The full rollback after an aborted resync that executes the last agreed
# record again, restarted at C's start PC, and restarted at the record with
# the register vote alone, which a core b that leads core a defeats. Two idle
# cores execute the record again by their own rule, so the first copy keeps
# the start PC vote, in which idle cores with a sequential newest record
# vote its successor.
abort_start_pc_from       := vru_protocol_idle.m
abort_start_pc_sed        := s/^\(  TWO_IDLE_RESTART *:\) true;/\1 false;/;s/^\(  ABORT_RESTARTS_AT_R *:\) true;/\1 false;/
abort_start_pc_expect     := rollback restart PC given by the minority alone
abort_lead_from           := vru_protocol_abort.m
abort_lead_sed            := s/^\(  ABORT_OLD_VALUE *:\) true;/\1 false;/
abort_lead_expect         := core differs from the agreed copy after a rollback
# The earlier strike rule, in which an abort raises the strike count, so a
# failed vote after an aborted resync and its rollback is a third strike and
# requests a reset at the second disagreement.
abort_strike_from         := vru_protocol.m
abort_strike_sed          := s/^\(  ABORT_STRIKES *:\) false;/\1 true;/
abort_strike_expect       := reset request before a third strike
compare_early_from        := vru_pipeline.m
compare_early_sed         := s/^\(  COMPARE_STAGE *:\) 3;/\1 2;/
compare_early_expect      := signature does not cover the closed interval
pipeline_close_stall_from := vru_pipeline.m
pipeline_close_stall_sed  := s/^\(  CLOSE_STALL *:\) true;/\1 false;/
pipeline_close_stall_expect := third interval opened
recovery_late_from        := vru_pipeline.m
recovery_late_sed         := s/^\(  RECOVERY_DELAY *:\) 0;/\1 1;/
recovery_late_expect      := third interval opened
restart_window_from       := vru_pipeline.m
restart_window_sed        := s/^\(  RESTART_WINDOW *:\) true;/\1 false;/
restart_window_expect     := liveness property "restart wait ends" violated

BROKEN := $(BROKEN_PROTOCOL) $(BROKEN_PIPELINE)

broken: $(BROKEN:%=$(BUILD)/broken_%.fail)

# A broken copy drops the covers, which only the fixed rules need to reach.
NO_COVER := awk '/^cover/ { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }'

$(BUILD)/broken_%.m: $(BUILD)/vru_protocol.m $(BUILD)/vru_protocol_lag.m \
                     $(BUILD)/vru_protocol_lag_long.m $(BUILD)/vru_protocol_lead.m \
                     $(BUILD)/vru_protocol_idle.m $(BUILD)/vru_protocol_abort.m \
                     $(BUILD)/vru_protocol_four.m \
                     $(BUILD)/vru_pipeline.m
	sed -e '$($*_sed)' $(BUILD)/$($*_from) | $(NO_COVER) > $@
	$(NO_COVER) $(BUILD)/$($*_from) | cmp -s - $@ && exit 1 || true

$(BUILD)/broken_%.fail: $(BUILD)/broken_%.exe
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/broken_$*.log 2>&1 && exit 1 || true
	grep -q '$($*_expect)' $(BUILD)/broken_$*.log || { tail -20 $(BUILD)/broken_$*.log; exit 1; }
	grep -A2 'State Space Explored' $(BUILD)/broken_$*.log | tail -1 | sed 's/^[[:space:]]*/broken_$*: /'
	touch $@

clean:
	rm -rf $(BUILD)

.PHONY: all broken clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.exe
