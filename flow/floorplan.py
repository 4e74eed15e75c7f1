# Accumulator floorplan: each scale group's 48 bank EBR fill one EBR row, bank b in
# the b-th block of four from the left, so the three banks of a cluster sit side by
# side and a group's queues and bank pipelines gather along that row. Run by
# nextpnr-ecp5 with --pre-place.

EBR_ROWS = (22, 46, 70)
BLOCK_COLUMNS = (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)
COLUMN_STEP = 2

for group, row in enumerate(EBR_ROWS):
    for bank in range(12):
        for part in range(4):
            cell = ctx.cells["accumulator.g_group[%d].u_group.g_cluster[%d].u_cluster"
                             ".g_bank[%d].u_bank.memory.0.%d" % (group, bank // 3, bank % 3, part)]
            bel = "X%d/Y%d/EBR%d" % (BLOCK_COLUMNS[bank] + COLUMN_STEP * part, row, part)
            ctx.bindBel(bel, cell, STRENGTH_USER)
