# A lane at a few percent utilization and a top of 10:3, run as: openroad -python -exit case.py FOLDER
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import odbgen  # noqa: E402

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

database, lane = odbgen.block(1200, 500, ["RM_IHPSG13_1P_1024x64_c2_bm_bist"])
odbgen.add(database, lane, "RM_IHPSG13_1P_1024x64_c2_bm_bist", "u_line_buffer.u_macro", 0, 160)
for index in range(100):
    odbgen.add(database, lane, "sg13g2_dfrbpq_1", "r%d" % index, 10 * index, 0)
odbgen.odb.write_db(database, os.path.join(folder, "lane.odb"))

database, top = odbgen.block(1000, 300)
for index in range(100):
    odbgen.add(database, top, "sg13g2_dfrbpq_1", "t%d" % index, 10 * index, 0)
odbgen.odb.write_db(database, os.path.join(folder, "top.odb"))
