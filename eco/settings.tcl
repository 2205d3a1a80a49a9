# ============================================================================
# settings.tcl
# Endpoints, bounds and margins of the revision B ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Changed logic
# ----------------------------------------------------------------------------
# The registers and ports whose next-state or output function the RTL patch
# changes. The ERROR response adds the hresp register and changes the
# hreadyout and transfer registers, REVISION adds a term to read data bit 1,
# and the IDCODE version moves bits 28 and 29 of the TAP's capture value. The
# BIST hold adds the bist_hold register and changes the command step counter,
# the start bit, bist_start, ERROR.bist_refused and act_ready. The TAP's
# command sender gets a clear in Test-Logic-Reset on its inputs and a reset
# synchronizer on its reset pins. Every other register keeps its function,
# which the equivalence check of the final netlist against the patched RTL's
# synthesis proves.

set eco_endpoints {
    {u_ahb_registers/transfer D}
    {u_ahb_registers/hreadyout D}
    {{u_ahb_registers/hrdata\[1\]} D}
    {{u_jtag_tap/data_shift\[28\]} D}
    {{u_jtag_tap/data_shift\[29\]} D}
    {port hresp}
    {{u_command_control/gap\[0\]} D}
    {{u_command_control/gap\[1\]} D}
    {{u_command_control/gap\[2\]} D}
    {{u_command_control/work_code\[1\]} D}
    {u_command_control/bist_start D}
    {{u_command_control/error\[1\]} D}
    {u_vector_loader/act_ready D}
}
foreach register {{state\[0\]} {state\[1\]} request {quiet\[0\]} {quiet\[1\]} {quiet\[2\]}} {
    lappend eco_endpoints [list u_jtag_tap/u_sender/$register D] [list u_jtag_tap/u_sender/$register RESETN]
}
set eco_new_registers {
    u_ahb_registers/hresp
    u_command_control/bist_hold
    u_jtag_tap/u_sender_reset/first_stage
    u_jtag_tap/u_sender_reset/reset_n_out
}

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

set eco_cell_prefix     eco_b_
set eco_net_prefix      eco_b_net_
set eco_port_buffer     BUFx2_ASAP7_75t_R
set eco_slew_margin     25
set eco_hold_margin     8
set eco_setup_margin    10

# Each new register joins the clock net, scan enable and chain of the
# register named here, which its own logic reads. The TAP's registers stay
# out of the chains, so the reset synchronizer's two only share a clock net.
set eco_register_neighbours [dict create \
    u_ahb_registers/hresp                 u_ahb_registers/hreadyout \
    u_command_control/bist_hold           u_command_control/bist_start \
    u_jtag_tap/u_sender_reset/first_stage u_jtag_tap/u_sender/request \
    u_jtag_tap/u_sender_reset/reset_n_out u_jtag_tap/u_sender/request]
set eco_unscanned_registers {
    u_jtag_tap/u_sender_reset/first_stage
    u_jtag_tap/u_sender_reset/reset_n_out
}

# Fillers are cleared this far (um) around each new cell before it is
# legalized
set eco_filler_window 4.0
