# deliberate test bug: one VDD via resistor is moved off the layout
# ============================================================================
# ir_em_stray.py : bad input for check_ir_em.py
# ============================================================================

import os
import shutil
import subprocess
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/natoma_bdm"
database = sys.argv[2] if len(sys.argv) > 2 else "build/natoma_bdm/final.odb"
work = os.environ.get("CHECK_WORK", "build/natoma_bdm/checks/faults/ir_em_stray")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "signoff", "ir"))

try:
    shutil.copy(os.path.join(source, "report.json"), os.path.join(work, "signoff"))
    shutil.copy(os.path.join(source, "ir", "VSS.current.csv"), os.path.join(work, "signoff", "ir"))
    with open(os.path.join(source, "ir", "VDD.current.csv")) as handle:
        lines = handle.readlines()
except OSError as error:
    print("fault not applied: %s" % error)
    sys.exit(0)

# The busiest TopVia1 resistor is shifted 5 mm east, beyond the die.
rows = [(abs(float(line.split(",")[6])), index) for index, line in enumerate(lines[1:], 1)
        if {line.split(",")[0], line.split(",")[3]} == {"Metal5", "TopMetal1"}]
if not rows:
    print("fault not applied: no TopVia1 resistor")
    sys.exit(0)
_, index = max(rows)
fields = lines[index].rstrip("\n").split(",")
for column in (1, 4):
    fields[column] = "%.4f" % (float(fields[column]) + 5000)
lines[index] = ",".join(fields) + "\n"
with open(os.path.join(work, "signoff", "ir", "VDD.current.csv"), "w") as handle:
    handle.writelines(lines)

result = subprocess.run([sys.executable, "scripts/check_ir_em.py", "--signoff", os.path.join(work, "signoff"),
                         "--odb", database, "--work", os.path.join(work, "run")])
sys.exit(result.returncode)
