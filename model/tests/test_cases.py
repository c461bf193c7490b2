from model import gen_cases


def test_committed_vectors_match_the_model(tmp_path):
    for builder in gen_cases.BUILDERS:
        case = builder()
        gen_cases.write_case(case, tmp_path)
        for suffix in (".in.hex", ".out.hex", ".txt"):
            committed = (gen_cases.CASES / (case.name + suffix)).read_text()
            assert (tmp_path / (case.name + suffix)).read_text() == committed, case.name + suffix


def test_vector_file_format():
    for builder in gen_cases.BUILDERS:
        name = builder.__name__[:-len("_case")]
        for suffix, width in ((".in.hex", 33), (".out.hex", 17)):
            lines = (gen_cases.CASES / (name + suffix)).read_text().splitlines()
            assert int(lines[0], 16) == len(lines) - 1
            assert all(len(line) == width and int(line[0], 16) <= 1 for line in lines)
        results = (gen_cases.CASES / (name + ".out.hex")).read_text().splitlines()[1:]
        assert len(results) % 5 == 0
        assert all(int(line[0]) == (index % 5 == 4) for index, line in enumerate(results))


def test_workload_is_worst_case():
    text = (gen_cases.CASES / "workload.txt").read_text()
    assert text.count("passes 209") == 24
