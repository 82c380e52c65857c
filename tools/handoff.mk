# Tool rules of the hand-off views

# Rewrite the timing model's own mark of a constant output as a Liberty
# function (tools/liberty_constants.py)
HANDOFF_LIB_CONSTANTS = $(PYTHON) $(ROOT)/tools/liberty_constants.py
