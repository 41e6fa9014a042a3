# Logic partition, implementation flow
source constraints/efpga_partition/clocks.sdc

# Word-row writes and test mode are held off, as in user mode. With the word
# rows open, every configuration latch is a transparent stage that borrows
# time through the fabric, which no repair can shorten. The config and shift
# reports still time those paths. The scan enable is left free, so that its
# net is buffered and the shift paths get hold repair.
set_case_analysis 0 [get_ports {cfg_write test_mode}]

source constraints/efpga_partition/ports.sdc
source constraints/efpga_partition/fabric.sdc
