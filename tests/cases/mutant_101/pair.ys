# ---------------------------------------------------------------------------
# pair.ys : both copies flattened, SRAM pins brought out
# ---------------------------------------------------------------------------

# The RTL's own assertions are left out, because they describe the bench's
# stimulus and would constrain the free inputs here.
read_slang --top pair --ignore-assertions --timescale 1ns/1ps -f sources.f
hierarchy -top pair
proc
flatten
opt_clean

# SRAM pins as ports
expose -evert -sep __ t:fakeram_256x64
opt_clean
rename pair pair_core
write_verilog -noattr pair_core.v
