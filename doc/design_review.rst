=====================
Design review record
=====================

The plan was reviewed before design work by reading concrete cases through it.
Each row gives the failing case, its severity, the change that answers it and
the test or run that covers it. Rows R1 to R11 come from the first review of
the plan and rows P1 to P6 from a second reading of it. Rows D1 and up are
faults that we found while writing the specification. Rows A1 to A8 come from
the review of the area recovery plan for release 1.1 (Specification, Area
recovery), read against the requirements alone. Rows V1 to V5 are faults of
the bench and of the checks behind the sign-off that release 1.1.1 found on
the design of release 1.1. Rows G1 to G7 come from the review of the power
plan for release 1.2 (Specification, Power recovery), and rows Q1 and Q2
from a second reading of that plan once its SRAM part had changed, each read
against the specification alone. Rows S1 to S21 come from the review of the
spare-cell and decap plan for release 1.3 (Physical design, Spare cells and
decap), read against the specification and that plan, with concrete cases
worked through it. Rows W1 to W6 come from the review of the plan of
release 1.3.1, the w flag made in the metal layers (Physical design,
Release 1.3.1: the w flag in metal), read against the specification and
that plan alone, with the flag's values, both lanes, pairs, two-sided
vertices, resets, the header write beside a staging write, the path's wire
and scan shift worked through it. Rows X1 to X9 come from the review of the
plan of release 2.0, the 160 MHz grade (Physical design, Release 2.0: the
160 MHz grade), read against the specification and that plan alone, with
twelve cases and more worked through it. Rows Y1 to Y4 come from the review
of the two mends of release 2.1 (the one-lane staging store and the eye
normal's exponent word), read against the requirements and the plan of the
mends alone, with the bit-exact model. Bench runs are named by
their plusargs (``test=throughput`` and so on); the runs are described in the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - One directional light, shininess 32, lockstep lanes and a Newton unit
       that takes one request every 10 cycles: lane 1 waits 10 cycles more
       and squaring on the lane adds 20, so a pair takes 83 cycles.
     - The Newton unit takes a request from each lane in the same cycle and
       interleaves them on its multiplier. Powers are ``exp2(s log2 x)``. The
       specification gives the schedule of one vertex pair.
     - ``test=throughput`` prints ``cycles_per_vertex`` against the goal of
       40, with a second point at shininess 128.
   * - R2
     - serious
     - Twelve modelview pushes: 16 modelview, 2 projection and 2 derived
       matrices need 333 words in a 256-word bank.
     - Modelview levels 0 to 10, the projection stack and the derived
       matrices stay in the matrix bank (248 words). Levels 11 to 15 live in
       the scratch bank.
     - ``test=stack`` pushes 15 distinct matrices, transforms at each level
       and pops back to level 0.
   * - R3
     - serious
     - With one dot product per micro-instruction the vertex and derived
       programs need 68 words in a 64-word store.
     - Vector micro-instructions of up to 16 MAC cycles with strides, cross
       products and four results. Every program is listed word by word.
     - The assembler fails over 64 words (its own test). ``test=config``
       loads the full set once and runs every program.
   * - R4
     - serious
     - Shininess 10.3 or a spot exponent of 2.5 cannot be raised without 16
       chained square roots.
     - log2 and exp2 in the Newton unit, with stated error bounds.
     - ``test=exponents`` with fractional, zero and 128 exponents and n.h of
       0 and 1.
   * - R5
     - serious
     - A modelview load followed by a projection load: the derived program
       reads the bank while the decoder writes it. A microcode packet after a
       matrix packet overwrites the running program.
     - A configuration packet waits until the sequencer is idle. The derived
       program runs once after a run of configuration packets, before the
       next vertex or flush.
     - ``test=config`` with back-to-back matrix, microcode and enable packets
       between vertex batches.
   * - R6
     - serious
     - A core reset alone in mid-packet: the west port takes 2 to 4 more
       words, and after release the decoder reads a data word as a header.
     - The west port stops on a clock edge when the reset request is seen,
       and a packet-length tracker on the fabric side drops the rest of the
       interrupted packet.
     - ``test=reset_core`` resets the core at each word position, checks
       that no word is taken during reset and that the next packet decodes.
   * - R7
     - serious
     - Inferred gates on ``sg13g2_lgcp_1`` have no test enable, so in shift
       mode 448 flops on chain 0 miss the clock.
     - Every gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
       ``sg13g2_lgcp_1`` is never used.
     - The scan shift simulation through every chain and the gating-share
       script on the synthesized and final netlists.
   * - R8
     - serious
     - Lighting off while the host sends light positions each frame: about
       400 light-bank enables in a transform-only run.
     - Light and material packets that arrive with lighting off are staged in
       the scratch banks and copied when lighting is turned on.
     - ``test=transform`` carries light and material packets and the bench
       counts zero light-bank enables.
   * - R9
     - serious
     - A core reset between the two beats of a vertex with ``vtx_ready`` low:
       the rasterizer pairs beats of different vertices from then on.
     - Bit 127 marks the first beat of a vertex. Colour beats always have it
       clear.
     - ``test=reset_core`` resets between beats, and the checker finds the
       next vertex by the marker.
   * - R10
     - minor
     - A fabric reset alone on an empty FIFO at pointer 13: the write pointer
       jumps to 0 and the core can read a stale word.
     - A pointer is cleared only after both sides have stopped, through a
       handshake between the two sides (see P3).
     - ``test=reset_fabric`` resets at each phase of a word transfer, from a
       random start state.
   * - R11
     - serious
     - The planning outline of 2040 x 1360 um gives 49.4% utilization, and at
       53% the north macro row does not fit beside the keep-out.
     - The outline is restated as about 2012 x 1341 um, ``u_obuf_hi`` moves to
       a second tier below the keep-out, and the floorplan check compares
       each row with its free width.
     - The floorplan check in CI and the first placement run in runs/.
   * - P1
     - serious
     - A positional light 300 units away: the squared length saturates at
       32,768, so diffuse light is 66% too bright. With w = 1000 and
       x = 900, 1/w in S15.16 puts the vertex 4 pixels off.
     - The Newton unit takes the unsaturated accumulator with its exponent
       and returns a normalized mantissa and exponent, which the write-back
       of the multiply that uses it applies. Only final values saturate.
     - ``test=edges`` and ``test=workload`` against the model, and the case
       generator's check of both cases against a floating-point reference.
   * - P2
     - serious
     - Derived matrices are written through an S15.16 write-back: an
       orthographic 0 to 1280 projection puts x = 1280 five pixels off, and a
       modelview scale of 0.01 loses its normal matrix.
     - A two-pass normalized write-back (NSCAN, NWRITE) gives derived
       matrices a common exponent. Cofactors and the determinant stay in
       mantissa and exponent form, and the reciprocal of the determinant
       comes from the unsaturated accumulator.
     - ``test=config`` and ``test=edges`` against the model, and the case
       generator's check against the floating-point reference.
   * - P3
     - serious
     - A reset asserted asynchronously across domains: ``pkt_ready`` falls
       between fabric edges, so the tracker and the command processor count
       differently. A fabric reset clears the read side in the middle of a
       core cycle and disturbs the decoder.
     - Each side stops on its own clock edge once it sees the synchronized
       request, and the two sides clear their pointers and restart through a
       gray-coded four-state handshake. The minimum reset lengths include it.
     - ``test=reset_core``, ``test=reset_fabric`` and ``test=reset_both``,
       and the FIFO unit bench.
   * - P4
     - serious
     - Eight lights, the material and the scene ambient colour staged with
       lighting off need 213 words in each scratch bank, which has 171 free.
     - Staged words are split between the two scratch banks by parity (95
       words each, leaving 75 for spills), and the copy engine moves them
       from either scratch bank to both light banks. Light colours carry no
       alpha, so a light needs 21 words.
     - ``test=config`` stages all eight lights and the material with
       lighting off and then enables lighting.
   * - P5
     - serious
     - After power-up the microcode store holds random words, and a core
       reset in the middle of a MICROCODE packet leaves it partly written. A
       vertex or FLUSH sent before the reload starts a program from that
       store, which can hang the sequencer, so that ``pkt_ready`` stays low,
       or send vertices computed by random code.
     - A flag in the decoder records a completed load. A core reset clears
       it, a MICROCODE packet clears it when it starts writing and sets it
       with its last word. While it is clear, VERTEX and FLUSH packets are
       taken and ignored and no program starts.
     - ``test=reset_core`` starts from random store words and sends vertices
       before the first load, after a core reset in it and after a reload cut
       by a fabric reset. No beat may leave, no word may wait long, and the
       store must hold the image after the load.
   * - P6
     - serious
     - A MATRIX waits at the decoder for earlier vertices to leave the lanes,
       an ENABLE that turns lighting on is behind it, and a MATERIAL has
       started. A fabric reset drops all three, although ``pkt_ready`` took
       the ENABLE in full, and the host cannot tell. The vertices that
       follow come out unlit.
     - The Resets document gives the host's recovery: a FLUSH, a quiet
       output for 8,192 core cycles, the whole configuration with ENABLE
       last, and the vertices after the last one out. The longest gap
       between output vertices of the stock programs is 4,945 cycles.
     - ``test=reset_fabric`` drops a held MATRIX with the ENABLE behind it,
       and a held VIEWPORT with an ENABLE and part of a MATERIAL, follows the
       recovery and checks every beat against the stream the host meant. It
       also measures the longest gap. At each reset the bench checks at the
       ports that the packets were taken and the lanes still busy, and a
       probe run (``make probe-reset-fabric``) checks that the decoder still
       held the packet and had not read the ENABLE.
   * - D1
     - serious
     - With per-light products of light and material colours, 8 lights of
       24 words and their products do not fit in a 256-word light bank.
     - A light takes 28 words (21 loaded, 6 products, one spare), the
       material 17, the scene ambient 4 and the constant colour term 3, for
       248 words.
     - ``test=workload`` with eight lights against the model.
   * - D2
     - serious
     - A gated unit that drives a handshake from its state can pop a FIFO
       word or accept a job in a cycle where its own clock is stopped, and
       the word is lost.
     - Every handshake output of a gated unit is qualified with its root
       gate enable.
     - ``test=idle`` followed by traffic, and every run that starts from
       idle.
   * - A1
     - serious
     - A Newton result is parked while W2 writes. Its register is no longer
       pending, so a later MAC can write the same register, and the older
       parked value then lands on top of it. An accumulate into a parked
       register reads the value from before the Newton result.
     - A W2 write or a newer result for the same word cancels the parked
       entry, and reads A, B and C all take parked values first.
     - The lane bench checks every read A, B and C against a model of the
       1.0 register file and the park against its rules. Planted faults
       without the read C bypass or without the cancel fail.
   * - A2
     - serious
     - Both lanes write staged words in the same cycles, and the two buffer
       macros share one address, so half of the words of a vector MAC to the
       formatter have nowhere to go.
     - Each macro has its own address and write mask, and lane 1 stores its
       beats with the halves swapped, so equal slots of the two lanes land in
       different macros. The read side swaps lane 1's beats back.
     - Formatter bench (random staging writes from both lanes, one- and
       two-sided, one lane and two) and every top-level bench run.
   * - A3
     - serious
     - With an emit count of 1, lane 1 still writes its stale half's words,
       which can land on unread beats when the buffer is nearly full, and the
       port could read beats of a pair that is still being written.
     - A pair's first staged word waits until the buffer has room for two
       whole vertices. The write pointer moves only at the hand-over and only
       by the beats of the vertices handed over, so lane 1's words of a
       single vertex fall in free entries, and the port reads only up to the
       write pointer.
     - Formatter bench: one-vertex emits, a full buffer with mixed pair
       sizes repeated 16 times, and a planted reservation one entry short,
       which fails.
   * - A4
     - moderate
     - The plan cut the register file without showing an allocation, and
       left undefined what a register above the count does and what happens
       to a host's own microcode.
     - A liveness pass over every path of the programs found at most 24
       values live, at one point of the two-sided positional light body. That
       body now forms the back ambient product again, and spills the back
       colour and one log2 term to scratch words, so every program fits r0 to
       r19 with the same issue cycles. A read above the count gives zero and a write is
       dropped, in the RTL and in the model. The assembler refuses a higher
       register, and the Interface document states the count.
     - ``tests/ucode`` (the assembler's limit test, the cycle model),
       ``test=edges`` (the register test, including a read above the count),
       and the lane bench at 20 words.
   * - A5
     - moderate
     - The cell margin is thinner than the items that the plan leaves out:
       the clip coordinates must stay in flops, the two lanes' same-cycle
       writes need room, and the copies save 231 flops a lane, not 290.
     - The estimates were corrected, and the synthesis effort was raised.
       The figures are those of the synthesized netlist.
     - Synthesis of the final RTL (``synth/unit_area.rst``), recorded in the
       run record on the area of release 1.1.
   * - A6
     - moderate
     - One register of each operand brings back fan-outs that failed placed
       timing on the 1.0 die, and the new outline moves the chip's supply
       taps.
     - A trial placement without the copies on a smaller outline met the
       placement bar. The outline change is stated in the integration notes.
     - The placement bar of the final layout (flow records) and the
       integration notes' outline and taps.
   * - A7
     - moderate
     - A drive-1 clock gate with 40 flops behind it needs buffers after the
       gate and adds skew.
     - At most 8 flops behind an inferred gate.
     - The clock-pin slew check of the final layout.
   * - A8
     - minor
     - The cell target reads 47,180 for a 20% cut of 58,974 (47,179.2), the
       park depth was argued by reference only, and the parked entries need a
       reset and must keep the lane's clock running.
     - The target is 47,179 cells. The MAC lane document gives the park
       argument. The park's valid bits are reset, and ``active`` covers them.
     - The lane bench's overflow check and a planted fault that leaves the
       park out of ``active``.
   * - V1
     - serious
     - From Verilator's random initial values (seeds 14 and 16) every bench
       run failed at the first core cycle on ``vtx_valid`` high in reset.
       The reset pins were low from time zero, so no flop saw a reset edge
       until its clock, and the formatter waited behind its closed gate. The
       RTL clears both valid outputs at the reset level, so the fault was
       the bench's model of power-up.
     - The pins start high until both synchronizers are released and then
       fall, and the bench requires ``vtx_valid`` and ``pkt_ready`` low
       10 ps after each reset pin falls. The first-edge exemptions are gone.
     - ``make bench-seeds`` (seeds 1 to 16, every run), seeds 14 and 16 in
       CI, the sign-off's gate-level runs.
   * - V2
     - moderate
     - ``test=reset_fabric`` passed with its fabric reset moved after the
       decoder had read the ENABLE, or with the MATRIX not held, so nothing
       showed that the reset still fell in the case of row P6.
     - Markers in the stimulus before each held packet. The bench checks the
       handshakes and the vertices still due at the reset, and a probe run
       checks the decoder and the FIFO.
     - ``test=reset_fabric``, ``make probe-reset-fabric`` (CI), four
       ``[[fault]]`` entries of the sign-off.
   * - V3
     - moderate
     - The sign-off's mutant run left an address bit of a parked Newton
       result (``park[0]`` bit 41, word 10 of lane 1) stuck at zero
       uncaught, because no stock program parks a result into such a word.
     - A program in ``test=edges`` parks Newton results while W2 writes into
       every word r0 to r19 of both lanes, reads each through A, B and C
       from the park, cancels parked results by W2 writes and by a newer
       result. The generator steps it through the cycle model and stops
       unless the park is exercised so.
     - ``test=edges`` and ten park faults of the sign-off configuration
       (address bits of both slots and lanes, both cancels, reads A, B and C
       from the park).
   * - V4
     - moderate
     - The final netlist was compared with the RTL partly over random
       cycles (501 points in lane 1's multiplier), and 24 data pins of the
       output buffer were never compared there, since the clip registers
       behind them have no reset.
     - ``make final-equiv`` proves the hand-off netlist equal to the RTL
       within ``make signoff``. The formatter document states why the
       unknown clip code is never written into the buffer.
     - ``make final-equiv`` with a planted netlist change as a
       ``[[fault]]``, ``make check-reset``, ``make probe-buffer-x``.
   * - V5
     - minor
     - The ECO stage read slow-corner setup up to 90 ps below the sign-off:
       the database carries the platform's via resistances, a tenth of the
       kit's, and the router's extractor reads 3 to 6% more capacitance.
       Fast hold differed by -18 to +16 ps at nine ends in ten.
     - None in release 1.1.1, whose layout must not change. Restoring the
       kit's vias and reading the parasitics before the constraints brings
       hold within -4 to +10 ps, and waits for the next layout change. The
       port margin of 0.12 ns covers the spread.
     - The run record on the ECO timing against the sign-off timing.
   * - G1
     - serious
     - The plan put a new clock gate in front of each SRAM on the trunk,
       with its enable from the unit logic. A lane enable launched at the
       leaf latency must then reach a gate clocked 1 to 2.5 ns earlier; a
       miss closes the gate and the lane reads stale data with no error.
     - No SRAM gate was built. The testbench accepts only the six
       root gates and the eight FIFO entry gates as gate cells, so the SRAM
       clock pins stay on the balanced tree, where the enables meet the
       macro at the register latency as before.
     - ``test=idle`` and every bench run (the bench counts gate cells by
       instance), the sign-off's setup at the SRAM pins.
   * - G2
     - moderate
     - Paths between unit registers and the free flops on the trunk (FIFO
       read pointer, clock control, reset synchronizer) and hold on scan
       hops between them carry the latency difference if the free flops are
       left unbalanced.
     - The tree stays balanced over every register and macro clock pin, the
       time behind every gate included, within 150 ps of skew. Only the
       buffer spacing and the layers of the upper nets change.
     - The sign-off's setup, hold, recovery and removal in ``func`` and
       ``shift`` at both corners; ``make clock-tree-report``.
   * - G3
     - moderate
     - A lower clock latency moves the ``vtx_*`` port windows in time.
     - The port budgets count from the mean clock arrival of the built tree,
       and the hand-off views carry the new latency. The Integration
       document gives it.
     - The sign-off's port budgets; ``make views``.
   * - G4
     - minor
     - "The front end's input valid" could be read as a lane request, which
       would leave stale operands in the front end's stage registers when a
       parked slot takes the front end alone.
     - The stage registers load on the front end's registered grant
       (``front_grant_valid``), the signal that qualifies their readers.
     - ``tests/newton/run.sh`` and the twelve bench runs.
   * - G5
     - minor
     - A load enable stuck at one passes every bench run and the
       equivalence checks, because the function does not change.
     - The power records give each run's figures by kind and unit, which
       show such a fault as Newton logic power near release 1.1's.
     - ``make power-breakdown``; the power record for release 1.2.
   * - G6
     - minor
     - The Clock gating section still named the SRAM read flags among the
       free-running flops and gave the old gate counts.
     - The section gives the new load enables and the gate count of 1.2.
     - This specification.
   * - G7
     - minor
     - Holding the SRAM read and write enables low outside an access saves
       the 0.31 pJ that the kit prices for each idle clock edge with the read
       enable high. The timer evaluates the access condition of the macro's
       clock power from independent pin probabilities, and with both
       enables derived from the memory enable it dropped about 3 mW of real
       access power from the workload figure.
     - Not adopted: the macros keep ``A_REN`` as the inverted write enable,
       which the timer prices correctly, and their idle clock power stays.
     - The power record for release 1.2 (first layout, 0.60 mW of macro
       power under full load against 3.69 mW).
   * - Q1
     - moderate
     - The clock latency drops by about 1 ns, so every ``core_clk`` port
       window moves about 1 ns earlier at the block's pins.
     - As G3: the integrator times the block from its views, which carry
       the latency, and the Integration document gives the change.
     - ``make views``; the sign-off's port budgets.
   * - Q2
     - minor
     - The skew limit of 150 ps does not say at which corner it holds.
     - It is the tree step's aim at the slow corner. Hold at the fast corner
       between free flops and unit registers is the sign-off's.
     - The sign-off's hold at both corners.
   * - S1
     - serious
     - The plan gave no way to make a fix in the metal layers and did not
       name the layers that stay. The ECO stage adds and resizes cells,
       lifts decap and fills again, which changes the base layers.
     - The base layers are named (every layer below Metal1). The ECO stage
       of this release is the timing repair of every build, not a metal
       fix. A later metal-only fix is a script on the 1.3 database with a
       sign-off configuration of its own that freezes those layers, as the
       requirements ask for any ECO; it does not exist yet.
     - ``make probe-metal-fix``: two spare inverters wired into a lane 0
       register in the metal layers alone, no cell changed, proved equal to
       the RTL. Open: no spare flop used, no sign-off of the changed layout.
   * - S2
     - serious
     - The grid had no origin and the plan no island count, and by its own
       rules 56 to 71 islands of 373.7 um2 came to 2.9 to 3.7% of the area,
       against a ceiling of 3%.
     - One grid row on the centre line, its points from the west core
       edge. The count (71), the areas with and without the tie cells and
       the rule that the ceiling sets the mix (one flop an island) are
       stated.
     - ``make check-floorplan`` in CI: island count against the plan, mix,
       spare area 2.52% and 2.94% with ties; planted bad plans fail it.
   * - S3
     - serious
     - Routed utilization could pass 54%, the placed check would scale the
       spares by the repair growth, and the routed check would count the
       decap.
     - Spares count at their own area and decap and fill not at all. The
       outline stays.
     - ``make check-floorplan`` (53.8% estimated once routed) and
       ``make check-floorplan-final`` (53.4% routed).
   * - S4
     - serious
     - Grid points on an SRAM moved to the halo edge in front of its pins,
       where the read-data registers must stand within 100 um of their
       pin.
     - On the pin side of each SRAM the halo and a 20 um band beyond it
       take an island only where no other room lies within reach, and a
       grid point moves at most half a pitch.
     - ``make check-floorplan`` (read-data registers within 100 um) and the
       sign-off's setup on the SRAM read paths.
   * - S5
     - serious
     - The spare flops have their clock tied off, so the constraint check
       fails on unclocked registers, and the equivalence proofs and the
       sign-off's checks meet cells that are not in the RTL.
     - The constraint check lists the spare flops apart and fails on any
       other unclocked register. The proofs and the sign-off pass with the
       spares in the netlist (Runs, Release 1.3).
     - ``make check-sdc``, seen failing with a core clock left out;
       ``make ci-equiv``, ``make final-equiv``, the whole sign-off.
   * - S6
     - serious
     - The plan did not say how LVS and the netlists treat 10^5 decap cells
       and about 1,500 open spare outputs.
     - The hand-off netlists carry every decap with its supply pins, and an
       open output is a net of one pin on both sides. The plan's wording is
       corrected.
     - The sign-off's LVS.
   * - S7
     - serious
     - The ECO stage did not state whether decap goes back before or after
       the reroute, and decap put back over new wires breaks M1.b.
     - The decap goes back before the changed nets are routed, at the
       places that no new or changed cell took.
     - The ECO of the 1.3 build (7 buffers added, 108,447 decap cells
       lifted, 108,438 put back, no router violation) and the sign-off's
       DRC.
   * - S8
     - moderate
     - Decap placed after global routing is not seen by the route-ready
       check and fills the rows in front of the SRAM pins.
     - Not adopted: signal routing starts at Metal2 and the decap draws
       Metal1 only, so it takes no routing capacity.
     - The router's violations after detailed routing (none) and the
       sign-off's DRC.
   * - S9
     - moderate
     - The plan left open where a spare flop's clock, reset and test pins
       go, and a leaf may already hold 8 clock pins.
     - The inventory's island table names the nearest leaves with room,
       and the plan and the integration notes give the hook-up. Only 59
       leaves outside the inferred gates have room, so a spare flop often
       needs more than 200 um of clock wire.
     - ``make views`` (``moraine_tnl_spare_islands.csv``). Open: no
       rehearsal of a register fix.
   * - S10
     - moderate
     - The reach figures were optimistic, covered only register inputs and
       were checked on the placed design alone.
     - The table takes 0.30 ns for gate and edges, and the plan states
       which paths cannot take a one-gate fix. The reach is checked on the
       final layout too.
     - ``make check-floorplan-final`` (worst register 194.2 um from an
       island).
   * - S11
     - moderate
     - A gate added inside the lanes' accumulate loop breaks its 5.5 ns
       bound, whatever the period slack.
     - The plan says that a fix there goes before or after the loop.
     - This document and the physical design document.
   * - S12
     - moderate
     - The spare flops are off the chains, so the statement that every flop
       is scanned no longer holds, and the shift check would count them as
       missing.
     - Specification and integration notes say every functional flop. The
       shift check and the floorplan check leave the spares out and fail on
       a spare found on a chain. A spare flop used by a fix is not scanned.
     - ``make check-scan``, ``make check-floorplan``; each seen failing on a
       spare stitched into chain 0.
   * - S13
     - moderate
     - The state check compared against the placed design and ran only in
       the sign-off.
     - ``spares.tcl`` writes the plan of every spare and tie cell, which
       both checks read. CI holds count, mix, reach and ``FIXED`` on the
       placed design, and ``make signoff`` the wiring on the final one.
     - ``make check-floorplan`` in CI, ``make check-spares`` in
       ``make signoff`` with the planted fault ``spare_output_used``.
   * - S14
     - moderate
     - The plan gave no decap figures, and the power runs read the flow's
       netlist, which leaves the decap out.
     - The power runs read a netlist with every cell. Count, area,
       capacitance and leakage are stated.
     - ``make check-power``, ``make decap-report``.
   * - S15
     - moderate
     - A metal fix that breaks an antenna rule needs a diode, a base-layer
       cell.
     - Two ``sg13g2_antennanp`` in every island.
     - ``make check-floorplan`` (mix).
   * - S16
     - moderate
     - ``decap.tcl`` was an input of no stage.
     - It is an input of detailed routing, with the lines of ``config.mk``
       under that heading.
     - The stage stamps (physical design document, Reruns).
   * - S17
     - minor
     - The lanes run in lockstep and the grid was not mirrored; the widest
       fix was not stated.
     - The grid rows are mirrored about the centre line. The plan states
       that a word-wide change needs the base layers.
     - This document.
   * - S18
     - minor
     - Manhattan distance does not go round the macros.
     - Not adopted; the plan says so.
     - None.
   * - S19
     - minor
     - No tie-high cell is kept for a constant one.
     - Not adopted: the design's own ``sg13g2_tiehi`` cells or a spare
       inverter give it, and the area ceiling binds.
     - None.
   * - S20
     - minor
     - The Routing section still said decap breaks M1.b, and the Macros
       section gave the 1.0 outline's figures.
     - Both sections are corrected.
     - This document.
   * - S21
     - minor
     - The decap's n-well beside an SRAM was not stated against NW.b1.
     - Rows end 2 um beside an SRAM as before.
     - The sign-off's DRC and the kit's extra decks on the 1.3 layout.
   * - W1
     - medium
     - The routing count named 62 tap nets, leaving out the two w[31] taps
       into the combine islands' inverters, so a reroute list built from it
       would leave them open.
     - 64 tap nets (13 + 13 + 6 a lane). The change's script lists every
       touched net from its own edits, not from a count.
     - ``make eco`` (150 nets rerouted, no router violation); the sign-off's
       ``routing`` on the 1.3.1 layout.
   * - W2
     - minor
     - The leaves' o21ai had A1 and A2 on the same tap, two loads on one
       net, which the fanout claim did not allow for.
     - A2 stays tied low, so the o21ai is a NAND2 of A1 and B1 with one load
       a tap, and four tied inputs fewer move (115).
     - The change's script stops on a tap with 8 loads; the sign-off's
       ``electrical`` (fanout) on the 1.3.1 layout.
   * - W3
     - minor
     - Lane 1's wire figures (C to pin 930 um, leaves 385 um from C) and
       lane 0's gate count (ten stages) were misstated.
     - The timing paragraph is corrected; the slack still holds.
     - The sign-off's ``slack`` on the 1.3.1 layout, and the new paths'
       slack in the release record.
   * - W4
     - minor
     - The budget took the required time of the better pin (8.87 ns) and
       gave the data path's slack at ``u_obuf_hi`` only.
     - The budget takes the worse pin (7.14 ns) and both data paths.
     - As W3.
   * - W5
     - minor
     - Nothing held Via3 to Metal5 and TopMetal2 unchanged, though the plan
       claimed it.
     - The GDS comparison takes the list of layers that may change. The
       trial routes showed that a net that gains a pin is routed whole, so
       Metal4 and Metal5 lose old pieces; the list is Metal1 to Metal5 and
       Via1 to Via4, and the record gives each layer's counts.
     - ``make eco-masks`` (the layer comparison) in the change's sign-off.
   * - W6
     - minor
     - The plan said a staged word meeting a header would lose it in 1.3
       (it is the header that is lost), and listed an island's cells
       without the inverter and buffer that C and the repeater use.
     - Both statements are corrected.
     - This document.
   * - X1
     - serious
     - C2's shift register, if loaded from ``scan_length``'s output, takes
       the maximum before the last NSCAN. An NWRITE right after it (ROM
       words 161 to 163, the normal matrix) then writes with a shift of -31
       or as empty, and every lit vertex is wrong.
     - The register loads ``length - 31`` in the cycle in which
       ``scan_length`` loads ``length``, so both hold the new maximum for
       the next NWRITE. The plan words it so.
     - The bench (every lit vertex, 12 of 12); the planted fault
       ``scan_shift_stale``, which loads it from ``scan_length`` and fails
       ``test=transform``.
   * - X2
     - serious
     - C4's decodes, if formed at issue, are one pass early in M2: the next
       issue reloads the issue registers before M2 reads them, and a last
       pass that reads another slot's flag never answers, so the sequencer
       waits for ever.
     - The last-pass flag is decoded in M1 from ``mul_op`` and
       ``mul_pass`` and loads with ``product_op`` and ``product_pass``
       under ``mul_valid``, where M2 reads it.
     - The Newton unit bench (22,535 results within 20 cycles); the
       bench; the planted fault ``newton_last_at_issue``, which takes the
       flag from the issue stage's op and pass.
   * - X3
     - moderate
     - By the plan's own figures the first round passes 54% routed
       utilization (53.9% + 0.25 points), so the larger outline is the
       expected case, not a fallback.
     - The plan says so, and the first round's routed utilization decides
       the outline before the whole flow is run at it.
     - Round 1 to the GDS and its floorplan check (Runs, Release 2.0).
   * - X4
     - moderate
     - The macro-read floor did not follow from the plan's budget table,
       which gives -0.003 to -0.355 ns, mixed the flow's uncertainty with
       the sign-off's, and took its access range from the tables' span.
     - The plan takes each item from the trial's routed path (clock
       arrivals, 5.457 ns of access at the pin's load, 0.312 ns of setup)
       and gives +0.208 ns at the sign-off's uncertainty, with the lever
       (a later capture clock).
     - The sign-off's ``slack`` at both grades.
   * - X5
     - moderate
     - The flow repaired to 0.188 ns of uncertainty while the fast grade
       is signed off at 0.215 ns, so repair could stop 0.027 ns short.
     - ``constraints/flow.sdc`` takes 0.215 ns at 6.25 ns.
     - The sign-off's ``slack`` of the fast grade.
   * - X6
     - moderate
     - The plan said the changes add no clock-gate enable, but C1's copies
       load on a pop, C2's seven bits overfill their group of six, and
       C4's copies change groups, so synthesis may give them gates with
       new enables.
     - The plan names the new groups and their enables, and each round
       reports the gates and the worst enable slack.
     - ``scripts/check_gating.py`` and the clock-gate group of each
       round's placement table.
   * - X7
     - minor
     - C5, a copy of the store's read data, would have loaded the macro's
       data pins twice, on the grade's floor path.
     - C5 is dropped, and the store path is left to sizing in the flow.
     - The sign-off's ``slack``.
   * - X8
     - minor
     - C2's reset value of -31 needs bits that reset to 1, and C1's clear
       value must be one-hot 1, not zero; the new FIFO flops sit among
       fabric-domain flops, so chains must be stitched by clock first.
     - Synthesis keeps the set bits inverted in reset flops; C1's copies
       are set to 00000001 in CLEAR; the stitch already takes the clock
       domain first.
     - The bench from random initial values (seeds 1 to 16), the scan
       shift through every chain (``make check-scan``) and the floorplan
       check's chain domains.
   * - X9
     - minor
     - The plan gave no figure for the macros' pulse width and period, no
       power at 140 MHz on the new layout, no failing case for the
       recovery check, and did not say whether the accumulate loop's bound
       of 5.5 ns is a sign-off exception.
     - The plan gives them: 0.4 ns pulse width and no minimum period, about
       32.8 and 30.5 mW at 140 MHz, the planted bad log, and the bound as a
       constraint of synthesis alone.
     - The sign-off's ``slack`` (pulse width), ``make check-power`` at
       both grades, ``make fault-recovery-fast``.
   * - Y1
     - serious
     - A positional light with a constant attenuation of 0.01 (light factor
       100) and a unit normal under a rotation at scale 1.12: with the eye
       normal 256 times larger, ``n.L k`` saturates in S15.16 and red comes
       out 0.3597 against 0.5007 (0.5007 with the exponent of release 2.0).
     - The positional body multiplies ``n.L`` by ``1/|n|`` first and by the
       light factor after, front and back, and takes the flags from that
       product; the same words, reordered, and the same cycles.
     - ``test_strong_attenuation``, the positional, spot and eight-light
       microcode tests.
   * - Y2
     - serious
     - A modelview of diag(1, 100, 100), a normal 0.05 long along z and
       shininess 128: the eye normal is 0.066 long, keeps about 12 bits, and
       the colour is off by 9.9e-3.
     - The lit programs scale the eye normal by the normal's own length
       (a scan of the normal and NWRITE) and hold the normal matrix at 25
       bits, so the eye normal keeps about 17 bits at a ratio of 100. The
       Accuracy section covers axis ratios up to 100, and the Known limits
       give the bits left beyond that.
     - ``test_axis_ratios``, ``test_axis_ratio_example``, the last part of
       ``test=exponents``.
   * - Y3
     - serious
     - A white highlight (light and material specular 1) at shininess 128
       under a rotation at scale 1.24: light-prepare rounds the unit H to
       S15.16 before it forms ``N^T H``, and the colour is off by 2.04e-3.
     - Light-prepare forms ``N^T h`` from ``h = L + (0, 0, 1)`` and scales
       the bank words by ``1/|h|``; 6.8e-4 after.
     - ``test_white_highlight``.
   * - Y4
     - minor
     - The plan's figures: the eye normal is 114 to 456 times the normal
       (not 110 to 360), and values formed from it saturate beyond about 36
       for a rotation with a uniform scale and 15 for any modelview (not 18
       and 10).
     - The fixed scale is gone with Y2's repair. The eye normal's mantissas
       lie between 2^24 (2^17 at an axis ratio of 100) and 2^29.4 for every
       normal that a VERTEX packet can carry.
     - ``test_normals_16_to_10000``, ``test_largest_normals``,
       ``test_long_normal_diffuse``.
