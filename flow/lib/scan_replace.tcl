# scan twins go in before the power grid, since scan_replace crashes once the grid is built
scan_replace
