Configuration Slave and Bridge
==============================

The configuration unit (u_axi_cfg) is the AXI4-Lite slave on clk_cfg. It holds
the local registers, reaches the coefficient bank in clk_smp and passes every
access from address 0x1000 up to its clk_est side (u_axi_cfg.u_est_bridge)
over a four-phase bridge. The clk_est side holds the estimator registers, the
table row stage and the host ports of the symbol stores and tables. What is
seen at the ports and registers is given in the Astilbe-TICAL Interface,
sections 4 to 7. This section gives the implementation.

Transaction Sequencer
---------------------

The sequencer takes one transaction at a time. Every AXI output comes from a
flop, so no input reaches an output in the same cycle. The states are given
below in the order of a transaction.

============  ================================================================================
State         Action
============  ================================================================================
IDLE          awvalid and wvalid both high: raise awready and wready. Otherwise arvalid high:
              raise arready. The write is taken first when both are pending.
WRITE_ACCEPT  ready high for one cycle, address, data and strobes registered
READ_ACCEPT   arready high for one cycle, address registered
EXECUTE       local register written or read, coefficient read or merged, or bridge request raised
COEF_WRITE    coefficient write pulse, one clk_cfg cycle, response from coef_taken
BRIDGE_WAIT   waits for the bridge acknowledge, a clk_est reset or the time-out
RESPOND       bvalid or rvalid high until bready or rready
============  ================================================================================

For a local access, bvalid or rvalid rises three clk_cfg cycles after the
valid inputs are first sampled, and four for a write to a coefficient register,
whether the bank carries it out or not. A bridge access takes about ten clk_cfg
cycles, set by the two synchronisers and the clk_est access.

Local Registers and Coefficients
--------------------------------

The local registers (axi_regs) are clk_cfg flops. Their outputs go straight to
the clk_smp units, and the status inputs are clk_smp flops read directly.
clk_cfg is clk_smp divided by two with aligned rising edges, so each of these
paths has one clk_smp period and is timed without a synchroniser. The field
table stores only the defined bits. STRIDE bit 8 is a constant 1.

The coefficient bank registers its read data one clk_smp cycle after the
select. The select is the registered address, so the data is stable at the
end of EXECUTE, one clk_cfg cycle later. A write reads the field first and
merges the bytes that WSTRB enables (bits [17:16] of a delay belong to byte 2),
because the bank's write port writes a whole field. The write pulse is a
clk_cfg flop and spans two clk_smp cycles. A clk_smp flop delays it, and the
bank sees coef_wr = pulse and not delayed pulse, which is high in exactly one
clk_smp cycle. The OVERRUN clear reaches the capture unit the same way.

The bank decides whether it carries out an access, and the sequencer answers
from the bank's flag coef_taken, a clk_smp flop that is high in the cycle after
each clk_smp edge at which the bank was out of reset. Sampled at the end of
EXECUTE, it tells whether the bank was out of reset when it registered the read
data, and at the end of COEF_WRITE whether the bank made the write. A read, and
an access to an unused word (0x020C + 16s), is answered from it at the end of
EXECUTE, and nothing is written to an unused word. A write to a coefficient
register always passes through COEF_WRITE and sends its pulse, and it is
answered at the end of COEF_WRITE. Every access from 0x0200 to 0x02FF is
answered OKAY when the sampled coef_taken is high and SLVERR when it is low,
and a read answered SLVERR returns 0. coef_taken changes one clk_smp cycle
before the clk_cfg edge that samples it, so this path is timed like the read
data.

Bridge
------

The clk_cfg side holds the request level and its payload (write flag, address,
data, strobes) in flops loaded only while the request is low, so the payload
is stable while the request is high even when the sequencer moves on. Each
level crosses through a sync_2ff. The clk_est side returns the acknowledge
level with a response code and read data that are stable while it is high.
The four phases are given below.

=====  =========  ======================================================================
Step   Domain     Action
=====  =========  ======================================================================
1      clk_cfg    request raised, only when the synchronised acknowledge is low
2      clk_est    synchronised request high and acknowledge low: the access is made
3      clk_est    acknowledge raised with the response
4      clk_cfg    synchronised acknowledge high: response taken, request dropped
5      clk_est    synchronised request low: acknowledge dropped
=====  =========  ======================================================================

The payload and response are sampled only while the other side holds them, so
their paths need no synchroniser. They are bound by the crossing maximum delay
of 1.0 ns, which is shorter than the two synchroniser cycles that the levels
take.

The clk_cfg side answers SLVERR without raising the request while EST_RESET is
set or while a timed-out access is outstanding (BRIDGE_STALE). In BRIDGE_WAIT a
counter runs from the request. After 256 clk_cfg cycles without the
acknowledge, the access is answered SLVERR and BRIDGE_STALE is set. The
request stays high, so the handshake still completes when clk_est runs again.
When the late acknowledge arrives, the request is dropped and its response is
discarded. BRIDGE_STALE clears once the request and the synchronised
acknowledge are both low. No new request is raised before then. A clk_est
reset seen in clk_cfg drops the request at once, answers an access in
BRIDGE_WAIT with SLVERR and so clears BRIDGE_STALE. A clk_cfg reset clears the
whole clk_cfg side.

clk_est Side
------------

The clk_est side decodes the payload and makes the access. Register accesses
and refused accesses are acknowledged in the first cycle. The other accesses
take the clk_est cycles below, counted to the acknowledge.

==========  ==================================================================  =========
Access      Sequence                                                            Cycles
==========  ==================================================================  =========
STATE read  rd_req and rd_addr held until rd_ack, word half chosen by bit 2     2 or more
SYM read    store read, data captured                                           3
SYM write   store read, bytes merged, store written                             3
ROW_WRITE   staged row written to the table                                     1
ROW_READ    table read, row loaded into the stage                               3
==========  ==================================================================  =========

A symbol store word is written by read, merge and write, because the macro has
no write mask. ROW_WRITE and ROW_READ act when WSTRB[0] is set, and address the
derivative table only when WSTRB[1] is set and TABLE is 1, the pulse table
otherwise. The row stage (table_stage) is 256 data flops without reset, so it
reads unknown until it is first written.

The symbol stores and tables are single-port macros. The bridge drives each
wrapper's host port with a one-cycle enable that is also the wrapper's port
select. The bridge touches a memory only under HOLD with IDLE high, when the
reference generator reads nothing, so no arbitration is needed. IDLE is the
estimator's idle output with the reference generator not busy.

EST_CTRL and SYM_STEP are cleared only by the clk_est reset. A clk_cfg reset,
seen in clk_est through u_sync_cfg_to_est, returns the access sequencer and the
acknowledge to idle and drops rd_req. The estimator may still complete a state
read that was abandoned this way, and its rd_ack is ignored in idle.

Requests that Meet
------------------

The cases below are particular to the bridge. The others are listed in the
Astilbe-TICAL Interface, section 6.

================================================  ==============================================================================
Requests                                          Outcome
================================================  ==============================================================================
Bridge access while EST_RESET is set              SLVERR, nothing is passed to clk_est.
rst_est_n during a bridge access                  SLVERR once clk_cfg sees the reset. The request is dropped, and the access is
                                                  not made after clk_est leaves reset.
rst_cfg_n during a bridge access                  No response. clk_est abandons the access. A write already made stays made.
Bridge access after a time-out                    SLVERR until the late acknowledge has returned and fallen, or a reset clears
                                                  both sides.
Late acknowledge of a timed-out access            Discarded. A timed-out write may have taken effect.
Local access while BRIDGE_STALE is set            Served normally.
ROW_WRITE and ref_gen table read                  Cannot meet, because ROW_WRITE is refused unless HOLD is set and IDLE is high.
ROW_STAGE write and ROW_READ                      In AXI order. ROW_READ overwrites the whole stage.
HOLD cleared while a table access is in progress  The access completes, because it was accepted under HOLD.
================================================  ==============================================================================

Ports
-----

The ports of axi_cfg are listed below. clk_cfg is the unit's own clock. The
coefficient and capture ports belong to clk_smp, and the estimator, state and
memory ports to clk_est.

=====================  ===  =====  =========  ================================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  ================================================
clk_cfg                in   1                 configuration clock, from u_tmux_cfg
rst_cfg_n              in   1      clk_cfg    u_rst_cfg output
clk_smp                in   1                 sample clock, from u_occ_smp
clk_est                in   1                 estimator clock, from u_occ_est
rst_est_n              in   1      clk_est    u_rst_est output
est_in_reset           in   1      clk_cfg    rst_est_n seen through u_sync_est_to_cfg
cfg_in_reset_est       in   1      clk_est    rst_cfg_n seen through u_sync_cfg_to_est
s_axi_*                            clk_cfg    AXI4-Lite slave, Astilbe-TICAL Interface, section 2
cap_en                 out  1      clk_smp    CTRL.CAP_EN
sf_len, sf_offset      out  24     clk_smp    SF_LEN, SF_OFFSET
field_*                out  8 x n  clk_smp    field table, one bus per field
overrun_clear          out  1      clk_smp    one-cycle pulse on an OVERRUN write
overrun_count          in   16     clk_smp    OVERRUN
swap_en                out  1      clk_smp    CTRL.SWAP_EN
swap_pending           in   1      clk_smp    STATUS.SWAP_PENDING
swap_count             in   16     clk_smp    SWAPS
coef_wr                out  1      clk_smp    one-cycle write pulse
coef_wr_sub            out  4      clk_smp    sub-stream
coef_wr_field          out  2      clk_smp    0 gain, 1 offset, 2 delay
coef_wr_data           out  18     clk_smp    field value
coef_rd_sub            out  4      clk_smp    sub-stream read
coef_rd_field          out  2      clk_smp    field read
coef_rd_data           in   18     clk_smp    read data, one clk_smp cycle after the select
coef_taken             in   1      clk_smp    bank out of reset at the last clk_smp edge
hold                   out  1      clk_est    EST_CTRL.HOLD
clear                  out  1      clk_est    EST_CTRL.CLEAR, one-cycle pulse
forget_shift           out  4      clk_est    EST_CTRL.FORGET_SHIFT
sym_step               out  16     clk_est    SYM_STEP
rls_idle               in   1      clk_est    estimator idle
ref_busy               in   1      clk_est    reference generator busy
set_pending            in   1      clk_est    EST_STATUS.SET_PENDING
timing_phase           in   18     clk_est    TIMING_PHASE
updates                in   32     clk_est    UPDATES
sets                   in   16     clk_est    SETS
worst_latency          in   8      clk_est    EST_LATENCY
rd_req, rd_addr        out  1, 8   clk_est    state read request
rd_ack, rd_data        in   1, 64  clk_est    state read done and word
sym_host_ce            out  2      clk_est    host enable and port select, symbol store 0 and 1
table_host_ce          out  2      clk_est    host enable and port select, pulse and derivative
host_we                out  1      clk_est    host write
host_addr              out  8      clk_est    host address ([5:0] for the tables)
sym_host_wdata         out  32     clk_est    symbol word
table_host_wdata       out  256    clk_est    staged row
sym0_rdata             in   32     clk_est    symbol store 0 read data
sym1_rdata             in   32     clk_est    symbol store 1 read data
pulse_rdata            in   256    clk_est    pulse table read data
deriv_rdata            in   256    clk_est    derivative table read data
=====================  ===  =====  =========  ================================================
