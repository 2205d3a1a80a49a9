# ============================================================================
# synth_names.tcl
# Flip-flops keep their RTL names and encodings
# ============================================================================

# ----------------------------------------------------------------------------
# State machines
# ----------------------------------------------------------------------------
# Every register keeps the encoding of the RTL. A recoded machine whose next
# state also loads a register of its own keeps both encodings, and the
# binary copy is left without a name.

setattr -set fsm_encoding {"none"} {t:$dff} {t:$aldff} %u {%co:+[Q]} w:* %i

# ----------------------------------------------------------------------------
# Equal registers
# ----------------------------------------------------------------------------
# Registers loaded from the same logic are not merged, so each one stays
# under its own name. This holds the ID bits of hrdata and the BIST write
# data apart from their twins.

setattr -set keep 1 {t:$dff} {t:$aldff} %u

# ----------------------------------------------------------------------------
# Unread register bits
# ----------------------------------------------------------------------------
# Bit 9 of gemv_rounds is read by no module, but the kept hierarchy hides
# that from synthesis, and the scan chains would then make the register and
# its source observable. The row sequencer and result streamer drop their
# unused signal names, so that the bit is cut off at their ports and then
# at the command control's output.

opt_clean -purge {row_sequencer$*} {result_streamer$*}
opt_hier gemv_tile {command_control$*} {row_sequencer$*} {result_streamer$*}
opt_hier gemv_tile {command_control$*} {row_sequencer$*} {result_streamer$*}
