[tasks]
prove_addr2 prove addr2
prove_addr3 prove addr3
cover_addr2 cover addr2

[options]
prove: mode prove
cover: mode cover
# two wraps of the 3-bit read pointer are first reached at step 55
cover: depth 60
multiclock on
timeout 600

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -formal free_value.v
addr2: read_slang sync2_model.sv reset_sync_model.sv capture_fifo.sv capture_fifo_tb.sv --top dpd_capture_fifo_tb -G ADDR_W=2
addr3: read_slang sync2_model.sv reset_sync_model.sv capture_fifo.sv capture_fifo_tb.sv --top dpd_capture_fifo_tb -G ADDR_W=3
hierarchy -top dpd_capture_fifo_tb
flatten
# read_slang knows no global clock, so the step registers are clocked from a free wire named
# global_clock and moved onto the implicit global clock here, ahead of the other clocks
select -set step_registers w:*global_clock %co1:+[CLK] t:$dff %i
select -count @step_registers
formalff -clk2ff @step_registers
setattr -unset replaced_by_gclk w:*
prep -top dpd_capture_fifo_tb

[files]
free_value.v
sync2_model.sv
reset_sync_model.sv
../../rtl/capture_fifo.sv
capture_fifo_tb.sv
