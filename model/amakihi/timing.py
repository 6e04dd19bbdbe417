# ============================================================================
# timing.py
# Pipeline latencies of the RTL, in core cycles
# ============================================================================
#
# Every cycle count the model takes from the RTL is here and nowhere else.
# Cycle 0 is the first cycle in which a beat held in the sample pin register
# is accepted after a start, and "cycle a" of a beat is the cycle in which it
# is held in the pin register.

# ============================================================================
# Interface rules
# ============================================================================

# Pin register to the cycle the ingress accepts the beat and, for a tail,
# the dealer issues the start command
ACCEPT = 0

# Ingress closes a block after this many cycles without an accepted beat
LINK_GAP = 16

# Engine block time and the wait allowed before a start counts as overrun
BLOCK_TIME = 192
WAIT_LIMIT = 64

# Extra register stages on the bands, per partition
SOUTH = (0, 0, 1, 1)
NORTH = (1, 1, 0, 0)
TARGET = (1, 1, 0, 0)

# Pin register to the output registers
LATENCY = 328

# ============================================================================
# Partition, measured on mlse_chan
# ============================================================================

# Engine start S to block symbol 0 at the engine's sample input (F). S is one
# cycle after the start command is on the partition's sw_start pin.
START_TO_SYMBOL = {6: 21, 7: 21, 8: 21, 9: 21, 10: 21}

# Symbol at the engine input to the cycle the half that ends with it may
# take its return slot: input and metric registers, one step, 15 symbols of
# survivor, decision and packing registers
HALF_READY = 22

# A target on the partition's tgt_ pins in cycle V is copied by a start with
# S > V, so a write can land one cycle before the start and still count

# ============================================================================
# Top, estimated until the top RTL is measured
# ============================================================================

# Dealer issue cycle to the engine start S, for a partition with no
# south-band stage: sw_ register, then the partition's pin register
ISSUE_TO_START = 2

# Value of c_loc in CH0 at cycle 0. The partition clears c_loc two cycles
# after sw_clear, and a south-band stage delays that by one more cycle.
CLOCK_PHASE = 4

# Cycle an engine is granted its return slot to the cycle the half sits in
# the top's dr_ input register, for a partition with no north-band stage
RETURN_TO_TOP = 2

# An upper half is read for output at a + LATENCY only if it sits in the
# top's dr_ input register by a + LATENCY - REORDER_LEAD
REORDER_LEAD = 5

# Update taken at the top (the cycle its half is in the dr_ input register)
# to the cycle its target is on the tgt_ pins of a partition with no
# target-bus stage. Host target writes use the same path.
UPDATE_TO_PIN = 1

# Output registers to the cycle the beat sits in the statistics input
# register (the statistics' own cycle t of the beat)
OUTPUT_TO_STAT = 1


def start_to_symbol(engines):
    return START_TO_SYMBOL[engines]


def slot_phase(partition, engines):
    return (CLOCK_PHASE - SOUTH[partition]) % engines
