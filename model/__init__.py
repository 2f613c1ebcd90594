from .engine import Engine, MessageDriver, WireDriver, ModelError, unpack_descriptor, REASONS
from .frames import build_frame, build_other, to_beats, fc_crc
from .install import install_message, remove_message, set_hash
from .scenario import run_case, load, visible_descriptors
from .check import compare
