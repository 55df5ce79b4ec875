SHARING := STREAMS=3 ENTRIES=3 COLLIDING=2 "INPUTS=(BANKS + 1) * (BANKS + 1) * (BANKS + 1)"

.PHONY: model
model:
	sh model/murphi/run.sh retire_messages retire_messages pass
	sh model/murphi/run.sh retire_no_credit retire_messages "retired count never wraps" USE_CREDIT=false
	sh model/murphi/run.sh retire_reselect retire_messages "element handed out twice" SKIP_PORT_ELEMENT=false
	sh model/murphi/run.sh tile_cycle tile_cycle pass
	sh model/murphi/run.sh tile_sharing tile_cycle pass $(SHARING)
	sh model/murphi/run.sh tile_lowest_first tile_cycle "element refused too long" $(SHARING) ROTATE=false REFUSAL_BOUND=40
	sh model/murphi/run.sh tile_advance_when_full tile_cycle "stream passed over by the rotation" $(SHARING) ADVANCE_WHEN_FULL=true
	sh model/murphi/run.sh tile_clear_new_rows tile_cycle "two grants on one bank" CLEAR_NEW_ROWS=true
