# Trunks written back after the detailed route

trunk_hold::release
