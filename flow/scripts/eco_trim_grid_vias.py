#!/usr/bin/env python3
"""Trim the grid's V1 arrays after the ECO, as flow/scripts/trim_grid_vias.py does after routing

Run with 'openroad -python'. Release 1.0's trim already made some of the shorter arrays, so a via of the same
name is found in the block and used again instead of created a second time, which fails.
"""

import odb

import trim_grid_vias

create_via = odb.dbVia_create


def find_or_create_via(block, name, *args):
    via = block.findVia(name)
    return via if via is not None else create_via(block, name, *args)


trim_grid_vias.odb.dbVia_create = find_or_create_via

if __name__ == "__main__":
    trim_grid_vias.main()
