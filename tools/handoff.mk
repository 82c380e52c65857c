# Tool rules of the hand-off views

# Rewrite the timing model's own mark of a constant output as a Liberty
# function (tools/liberty_constants.py)
HANDOFF_LIB_CONSTANTS = $(PYTHON) $(ROOT)/tools/liberty_constants.py

# Extract the hand-off parasitics with the open extractor that sign-off runs.
# With the same rules, LEFs and via resistances, laypnr's extract_parasitics
# gave 4% more capacitance and 3% less resistance in all (run 037), which put
# the models' port figures up to 6% of their path from sign-off's. One thread
# keeps its output the same as sign-off's, byte for byte.
HANDOFF_EXTRACTOR = openroad -exit -no_init -threads 1

# Time the views against sign-off with the timer that sign-off runs
SIGNOFF_TIMER = openroad -exit -no_init -threads 2
