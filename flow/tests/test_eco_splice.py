"""The splice of a late change's netlist onto its base's, on two small netlists"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..'))
import eco_splice  # noqa: E402

LIB_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lib', 'NLDM')
LIBS = [os.path.join(LIB_DIR, name) for name in (
    'asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz', 'asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz',
    'asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib')]

BASE = """module t(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire q1;
  AND2x2_ASAP7_75t_R g1 (
    .Y(n1),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_R r1 (
    .QN(q1),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_R g2 (
    .Y(y),
    .A(q1)
  );
endmodule
"""

# r1 takes the same function from other gates, a new register r2 joins, and y reads both
NEW = """module t(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire m1;
  wire m2;
  wire m3;
  wire q1;
  wire q2;
  NAND2x1_ASAP7_75t_R h1 (
    .Y(m1),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_R h2 (
    .Y(m2),
    .A(m1)
  );
  DFFHQNx1_ASAP7_75t_R r1 (
    .QN(q1),
    .CLK(clk),
    .D(m2)
  );
  OR2x2_ASAP7_75t_R h3 (
    .Y(m3),
    .A(a),
    .B(c)
  );
  DFFHQNx1_ASAP7_75t_R r2 (
    .QN(q2),
    .CLK(clk),
    .D(m3)
  );
  NOR2x1_ASAP7_75t_R h4 (
    .Y(y),
    .A(q1),
    .B(q2)
  );
endmodule
"""


@pytest.fixture
def spliced(tmp_path):
    for name, text in (('base.v', BASE), ('new.v', NEW)):
        (tmp_path / name).write_text(text)
    splice = eco_splice.splice_files(str(tmp_path / 'base.v'), str(tmp_path / 'new.v'), LIBS,
                                     str(tmp_path / 'spliced.v'), str(tmp_path / 'splice.txt'))
    return splice, (tmp_path / 'spliced.v')


def test_base_gate_kept_and_new_logic_copied(spliced):
    splice, path = spliced
    text = path.read_text()
    assert 'AND2x2_ASAP7_75t_R g1' in text          # r1's function, kept from the base
    assert ' h1 ' not in text and ' h2 ' not in text  # its new spelling, left out
    assert ' h3 ' in text and ' h4 ' in text          # the new register's and the output's gates
    assert ' g2 ' not in text                         # the base's output gate, no longer read
    assert splice.counts['gates copied and read'] == 2
    assert splice.counts['base gates kept'] == 1
    assert splice.counts['inputs that differ on random values'] == 0


def test_check_fails_on_a_wrong_splice(spliced):
    splice, path = spliced
    # the new register's gate reads b in place of c
    path.write_text(path.read_text().replace('.B(c)', '.B(b)'))
    with pytest.raises(SystemExit):
        splice.check()
