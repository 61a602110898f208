import pathlib
import shutil
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# The acknowledge register drives cfg_ack directly and nothing but its reset sets it while the
# port is idle, so without that reset cfg_ack stays unknown.
bridge = target / "psm_cfg_bridge.sv"
text = bridge.read_text()
reset_branch = "    if (cfg_rst) begin\n      request_q <= 1'b0;\n      busy_q <= 1'b0;\n      request_level_q <= 1'b0;\n      ack_q <= 1'b0;\n"
if text.count(reset_branch) != 1:
    sys.exit(f"drop_reset: the reset branch of ack_q is not in {bridge} as expected")
bridge.write_text(text.replace(reset_branch, reset_branch.replace("      ack_q <= 1'b0;\n", "")))
print(f"drop_reset: ack_q in {bridge} has no reset")
