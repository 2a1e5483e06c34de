# A block where hold cells take a quarter of the cell area, run as: openroad -python -exit case.py FOLDER
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import odbgen  # noqa: E402

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

database, block = odbgen.block(200, 100)
for index in range(20):
    odbgen.add(database, block, "sg13g2_dfrbpq_1", "r%d" % index, 0, 4 * index)
    odbgen.add(database, block, "sg13g2_dlygate4sd3_1", "hold%d" % (index + 1), 60, 4 * index)
    odbgen.add(database, block, "sg13g2_dlygate4sd3_1", "u_stagger.g_delay\\[%d\\].u_cell" % index, 120, 4 * index)
odbgen.odb.write_db(database, os.path.join(folder, "block.odb"))
